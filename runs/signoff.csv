name,figure,value
bilimbi_gtc,bench_cycles,58575
bilimbi_gtc,bench_dn_delivered_pct,100
bilimbi_gtc,bench_up_fill_pct,100
bilimbi_gtc,cell_area_um2,1.93533e+06
bilimbi_gtc,core_area_um2,4.9961e+06
bilimbi_gtc,die_area_um2,5.09543e+06
bilimbi_gtc,excepted_endpoints,780
bilimbi_gtc,exceptions,13
bilimbi_gtc,hold_slack_ns,0.077636
bilimbi_gtc,max_delays_ns,6
bilimbi_gtc,period_ns,6.43
bilimbi_gtc,power_mw,49.8704
bilimbi_gtc,setup_slack_ns,0.406794
bilimbi_gtc,synth_cells,67424
bilimbi_gtc,timed_endpoints,114935
bilimbi_gtc,wire_length_um,5.72939e+06
bilimbi_gtc_eco1,bench_cycles,58569
bilimbi_gtc_eco1,bench_dn_delivered_pct,100
bilimbi_gtc_eco1,bench_up_fill_pct,100
bilimbi_gtc_eco1,cell_area_um2,1.54194e+06
bilimbi_gtc_eco1,core_area_um2,4.9961e+06
bilimbi_gtc_eco1,die_area_um2,5.09543e+06
bilimbi_gtc_eco1,excepted_endpoints,716
bilimbi_gtc_eco1,exceptions,13
bilimbi_gtc_eco1,hold_slack_ns,0.0651
bilimbi_gtc_eco1,max_delays_ns,6
bilimbi_gtc_eco1,period_ns,6.43
bilimbi_gtc_eco1,power_mw,41.0971
bilimbi_gtc_eco1,setup_slack_ns,0.437687
bilimbi_gtc_eco1,synth_cells,51585
bilimbi_gtc_eco1,timed_endpoints,92586
bilimbi_gtc_eco1,wire_length_um,4.53655e+06
