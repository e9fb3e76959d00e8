# Cases of scripts/reorder_wires.py

`scripts/reorder_wires.py` writes the wires of listed nets again in another order and fails when the shapes or
patches written differ from those read. It needs a routed database, which is not committed; these cases ran on
run dev-6's final database (runs/layout_1_1.rst, split-2), with `nets.txt` holding the names given.

| Input | Command | Seen |
|---|---|---|
| `spare_c06_r05_tielo_0_net` | `... IN.odb OUT.odb nets.txt vias_first` | `27 paths written again, vias_first, 24 shapes and 3 patches unchanged`, status 0 |
| `clk_trunk_net_1` (a net with the trunk's non-default rule) | `... reverse` | `105 paths written again, reverse, 89 shapes and 16 patches unchanged`, status 0 |
| `spare_c06_r05_tielo_0_net`, one patch left out on purpose | `... vias_first --drop-last-patch` | `the patches written differ from those read`, status 1, no database written |
| `no_such_net` | `... reverse` | `no routed net no_such_net`, status 1 |

The command is `openroad -python -exit scripts/reorder_wires.py IN.odb OUT.odb nets.txt ORDER`.
