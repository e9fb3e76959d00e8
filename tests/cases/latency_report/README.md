# Latency report cases

Each folder holds the session logs of `scripts/latency_report.py` for a few sinks, written by hand, and each
must make the report fail. A case is run with `python3 scripts/latency_report.py --work tests/cases/latency_report/<case>`.

| Case | Defect | Expected verdict |
|---|---|---|
| `ab_mismatch` | one flop arrives 210 ps later in mode B than in mode A | `FAIL a_to_b` |
| `missing_mode` | the `scan_shift` sessions left no logs | `FAIL session_scan_shift_slow`, `session_scan_shift_fast`, `insertion_scan_shift` |
| `unparsed_arrival` | the SRAM arrival of `func_a` at the slow corner could not be read | `FAIL session_func_a_slow`, `insertion_func_a`, `a_to_b` |
