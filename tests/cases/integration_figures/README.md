# Integration figures cases

Each input must make `scripts/integration_figures.py` end with exit status 1 and `MISSING:` lines, and none may
give a figure that is silently zero. The run folders are too large to keep, so each case is made from a finished
`make signoff` outside the repository, in build/, with links to its files:

    mkdir -p build/signoff_no_report
    for entry in build/signoff_full/*; do ln -s "$(realpath "$entry")" build/signoff_no_report/; done
    rm build/signoff_no_report/report.json
    make integration-figures FIGURES_SIGNOFF=build/signoff_no_report

| Case | Input | Expected |
|---|---|---|
| `no_report` | the sign-off folder above, without `report.json` | `MISSING: sign-off report`, and one `MISSING:` line for each figure that only the report gives (outline, wire per layer, power, mean arrivals, port registers from the mean, clock-pin slew); the database, IR, port slack and latency figures still print |
| `other_database` | `--odb` of a database other than the one in the report's inputs | `MISSING: final database of the signed-off run` |
| `other_handoff` | `FIGURES_HANDOFF` of a hand-off made from another database | `MISSING: hand-off of the signed-off run`, as its `cowlitz_pna.v` differs from sign-off's `layout/final.v` |
| `changed_sdc` | a checkout whose `constraints/scan_shift.sdc` changed after sign-off | `MISSING: port slack of scan_shift with the signed-off SDC` |
| `no_own_checks` | `FIGURES_OWN_CHECKS` of an empty folder | `MISSING:` for the switch-over, scan flush and final database logs |

On the dev-3 run, `no_report` gave 35 `MISSING:` lines and exit status 1. The dev-3 run itself, read after the
dev-4 flow had replaced the checkout's hand-off and changed `scan_shift.sdc`, gave `other_handoff` and
`changed_sdc`.
