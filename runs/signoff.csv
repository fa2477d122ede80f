name,figure,value
bilimbi_gtc,bench_cycles,58969
bilimbi_gtc,bench_dn_delivered_pct,100
bilimbi_gtc,bench_up_fill_pct,100
bilimbi_gtc,cell_area_um2,1.40599e+06
bilimbi_gtc,core_area_um2,4.73116e+06
bilimbi_gtc,die_area_um2,4.82783e+06
bilimbi_gtc,excepted_endpoints,646
bilimbi_gtc,exceptions,13
bilimbi_gtc,hold_slack_ns,0.066263
bilimbi_gtc,max_delays_ns,6
bilimbi_gtc,period_ns,6.43
bilimbi_gtc,power_mw,39.8832
bilimbi_gtc,setup_slack_ns,0.425787
bilimbi_gtc,synth_cells,47729
bilimbi_gtc,timed_endpoints,84215
bilimbi_gtc,wire_length_um,4.09954e+06
