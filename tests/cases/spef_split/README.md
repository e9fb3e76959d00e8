# Cases of scripts/spef_split_nets.py

`scripts/spef_split_nets.py` lists, from an extraction of a routed database, the nets whose extracted resistor
network falls into groups that do not meet, for the routed repair to write their wires again in another order
(flow/eco.sh; runs/layout_1_1.rst, split-1 and split-2). These two SPEF files, written by hand in the form of the flow's extraction, hold one net each:

| File | Net | Expected |
|---|---|---|
| `split.spef` | a tie net whose resistors form two groups (the tie and one sink; two other sinks) | `split tie_net: 2 groups: tie:L_LO sink_a:A \| sink_b:A sink_c:B`, `1 of 1 nets split`, the name in `--out` |
| `joined.spef` | the same net with one resistor joining the groups | `0 of 1 nets split`, `--out` empty |

    python3 scripts/spef_split_nets.py tests/cases/spef_split/split.spef --out /tmp/split.txt
    python3 scripts/spef_split_nets.py tests/cases/spef_split/joined.spef --out /tmp/joined.txt

Both gave the expected lines at the commit that added them. A file with no `*D_NET`, or one cut inside a net,
ends with exit status 2 and no list.
