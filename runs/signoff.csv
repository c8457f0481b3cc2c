name,figure,value
kvms,bench_first_line_cycles,15
kvms,bench_line_rate_pct,98.94
kvms,cell_area_um2,4649.53
kvms,core_area_um2,183019
kvms,die_area_um2,187096
kvms,die_aspect,2
kvms,excepted_endpoints,1786
kvms,exceptions,6
kvms,hold_slack_ns,0.007706
kvms,max_delays_ns,9.176
kvms,period_ns,1.176
kvms,power_mw,494.684
kvms,setup_slack_ns,0.029049
kvms,synth_cells,20315
kvms,timed_endpoints,31777
kvms,wire_length_um,1.01229e+06
kvms_bank,bench_first_line_cycles,15
kvms_bank,bench_line_rate_pct,98.94
kvms_bank,cell_area_um2,2687.21
kvms_bank,core_area_um2,16521.8
kvms_bank,die_area_um2,16594.6
kvms_bank,excepted_endpoints,0
kvms_bank,exceptions,2
kvms_bank,hold_slack_ns,0.011195
kvms_bank,period_ns,1.176
kvms_bank,power_mw,59.5656
kvms_bank,setup_slack_ns,0.008755
kvms_bank,synth_cells,17514
kvms_bank,timed_endpoints,11670
kvms_bank,wire_length_um,191530
