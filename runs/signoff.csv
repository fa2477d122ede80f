name,figure,value
bilimbi_gtc,bench_cycles,58506
bilimbi_gtc,bench_dn_delivered_pct,100
bilimbi_gtc,bench_up_fill_pct,100
bilimbi_gtc,cell_area_um2,1.41601e+06
bilimbi_gtc,core_area_um2,4.75319e+06
bilimbi_gtc,die_area_um2,4.85009e+06
bilimbi_gtc,excepted_endpoints,716
bilimbi_gtc,exceptions,13
bilimbi_gtc,hold_slack_ns,0.074716
bilimbi_gtc,max_delays_ns,6
bilimbi_gtc,period_ns,6.43
bilimbi_gtc,power_mw,41.471
bilimbi_gtc,setup_slack_ns,0.491439
bilimbi_gtc,synth_cells,47392
bilimbi_gtc,timed_endpoints,85281
bilimbi_gtc,wire_length_um,4.13621e+06
