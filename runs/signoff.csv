name,figure,value
cowlitz_pna,bench_record_cycles,11897
cowlitz_pna,cell_area_um2,1.15846e+06
cowlitz_pna,core_area_um2,4.03725e+06
cowlitz_pna,die_area_um2,4.125e+06
cowlitz_pna,excepted_endpoints,3233
cowlitz_pna,exceptions,36
cowlitz_pna,hold_slack_ns,0.123725
cowlitz_pna,max_delays_ns,138.738
cowlitz_pna,period_ns,8.695
cowlitz_pna,power_mw,63.2533
cowlitz_pna,setup_slack_ns,0.289782
cowlitz_pna,synth_cells,129373
cowlitz_pna,timed_endpoints,62762
cowlitz_pna,wire_length_um,3.22991e+06
