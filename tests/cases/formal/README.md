# Proof variants

Each patch changes the build copy of one proof (its miter in `formal/`, the copy of the RTL or the mutant that
`formal/prove.sh` makes from the RTL), and the proof must then give a counterexample. The line
`Proof:` names the proof and the task that runs. `make proof-variants` runs them all.

| Patch | What changes | Task | Expected counterexample |
|---|---|---|---|
| `head_slot_unlimited.patch` | survivor 97 without the limit of 8 on the close queue | `deep`, base case with the invariants to 24 cycles | the mutant's head slot differs from the closing slot, step 19 |
| `head_slot_reload.patch` | every close reloads the head slot | `bmc`, outputs only, 12 cycles | `wr_slot` differs, step 6 |
| `acc_active_free_engine.patch` | survivor 90 with `fft_done` and `engine_busy` free, as the mutant check cuts them | `bmc`, 520 cycles | `acc_start` differs, step 514 |
| `record_release_no_hold.patch` | the writer does not hold a finished channel, and the streams start at slot 1016 | `bmc`, 16 cycles | the mutant writes the word that the loader reads, step 13 |
| `cordic_angle_rounded_up.patch` | angle entries 6 and 11 rounded up (2,608 and 82), in both copies | `bmc`, 20 cycles | `out_phase` differs, step 15 |
| `twiddle_read_write_answer.patch` | the table answer compared after writes too, with the macro output held between reads | `bmc`, 8 cycles | `tbl_rdata` differs on a write answered before any read, step 5 |

    formal/prove.sh tests/cases/formal/head_slot_unlimited.patch
