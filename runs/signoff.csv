name,figure,value
cowlitz_pna,bench_record_cycles,11897
cowlitz_pna,cell_area_um2,1.10718e+06
cowlitz_pna,core_area_um2,4.03725e+06
cowlitz_pna,die_area_um2,4.125e+06
cowlitz_pna,hold_slack_ns,0.080573
cowlitz_pna,period_ns,8.695
cowlitz_pna,power_mw,59.4735
cowlitz_pna,setup_slack_ns,0.230626
cowlitz_pna,synth_cells,129660
cowlitz_pna,timed_endpoints,62242
cowlitz_pna,wire_length_um,3.17554e+06
