# Proof variants

Each patch changes the build copy of one proof (its miter in `formal/` or the mutant that
`formal/prove.sh` makes from the RTL), and the proof must then give a counterexample. The line
`Proof:` names the proof and the task that runs. `make proof-variants` runs them all.

| Patch | What changes | Task | Expected counterexample |
|---|---|---|---|
| `head_slot_unlimited.patch` | survivor 97 without the limit of 8 on the close queue | `deep`, base case with the invariants to 24 cycles | the mutant's head slot differs from the closing slot, step 19 |
| `head_slot_reload.patch` | every close reloads the head slot | `bmc`, outputs only, 12 cycles | `wr_slot` differs, step 6 |
| `acc_active_free_engine.patch` | survivor 90 with `fft_done` and `engine_busy` free, as the mutant check cuts them | `bmc`, 520 cycles | `acc_start` differs, step 514 |
| `record_release_no_hold.patch` | the writer does not hold a finished channel, and the streams start at slot 1016 | `bmc`, 16 cycles | the mutant writes the word that the loader reads, step 13 |

    formal/prove.sh tests/cases/formal/head_slot_unlimited.patch
