# Final database cases

These inputs must make `scripts/check_floorplan.py --final` fail. The databases are too large to keep, so
`break_database.py` writes a copy of a real one with a single defect, outside the repository:

    openroad -python tests/cases/check_final/break_database.py DEFECT IN.odb build/latency/bad_DEFECT.odb

| Input | Defect | Expected verdict |
|---|---|---|
| `break_database.py cells` | 4,000 extra `sg13g2_buf_16` cells, 4.4% of the core | `FAIL utilization_final` |
| `break_database.py chain` | the SCD pin of the 100th flop of chain 1 is cut | `FAIL scan_chains`, `scan_coverage`, `scan_balance` |
| `break_database.py sync_end` | chain 0 ends on `u_clock_mux.u_ack_sync.stage1[0]` | `FAIL scan_ends` |
| `break_database.py spare` | the 18 cells of spare cluster `spare_c02_r04`, in open logic west of the FFT island, and its tie nets are removed | `FAIL spare_clusters`, `spare_mix`, `spare_reach` |
| `break_database.py spare_tie` | `spare_c02_r04_nand2_1_0/A` is moved off its tie onto a net of its own | `FAIL spare_ties` |
| `break_database.py diode` | `input_diode_sample_data_3` is removed | `FAIL input_diodes` |
| `break_database.py sram_diode` | every `sg13g2_antennanp` on the net of `u_fft_bank1.u_macro/A_ADDR[4]` is removed | `FAIL sram_diodes` |
| `break_database.py port_diode` | every `sg13g2_antennanp` on input port `apb_addr[6]`'s net but `input_diode_apb_addr_6` is removed | `FAIL port_load_diodes` |
| `break_database.py decap` | every third decap cell is removed | `FAIL decap` |
| `scan_excluded.txt` | `divider_b[2]` is missing and a scanned synchronizer stage is listed | `FAIL scan_excluded` |
| `outline.json` | core and die one row taller than the floorplan | `FAIL outline_kept` |

The two files take the place of the report of the same name in the command of `make check-final`.

The spare defects need a database from global placement on, the `diode` and `sram_diode` defects one from global
routing on, the decap defect one from detailed routing on, and the `port_diode` defect one from the routed repair on,
which adds the diodes at input ports' loads; the script stops with an error when the part it breaks is not there.
Release 1.0's final database has no spares, diodes or decap cells and fails those checks as it stands. Run dev-15's
final database, made before the routed repair added diodes at input ports' loads, fails `port_load_diodes` as it
stands: 57 of 139 loads have no diode within 50 um.
