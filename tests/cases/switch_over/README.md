# Switch-over bad inputs

These inputs must make `scripts/switch_sim.py` print FAIL.

| File | What is wrong | Command |
|---|---|---|
| `no_handshake.patch` | The enable requests of the clock mux ignore the other side's acknowledge, so both gates can be open during a switch. | `python3 scripts/switch_sim.py --rtl --mux-patch tests/cases/switch_over/no_handshake.patch --out build/sim_switch/bad` |
| `unmatched.sdf` | Its only cell is not in the netlist, so nothing is annotated. | `python3 scripts/switch_sim.py --netlist NETLIST --sdf-slow tests/cases/switch_over/unmatched.sdf --sdf-fast tests/cases/switch_over/unmatched.sdf --switches 2 --out build/sim_switch/bad_sdf` |
| `bad_arc.sdf` | A connected cell (`u_clock_mux.u_test_out`, a NAND2) has an arc from a pin that it does not have, beside a spare NOR2 whose output is open. The spare's arcs are left out; the bad arc gives an SDF message. | `python3 scripts/switch_sim.py --netlist NETLIST --sdf-slow tests/cases/switch_over/bad_arc.sdf --sdf-fast tests/cases/switch_over/bad_arc.sdf --switches 2 --out build/sim_switch/bad_arc` |
