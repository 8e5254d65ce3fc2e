name,figure,value
lobelia_mcs,bench_issue_interval,5
lobelia_mcs,bench_sustained_pct,98
lobelia_mcs,cell_area_um2,3080.52
lobelia_mcs,core_area_um2,94082.2
lobelia_mcs,die_area_um2,94302.5
lobelia_mcs,excepted_endpoints,660
lobelia_mcs,exceptions,20
lobelia_mcs,hold_slack_ns,0.008195
lobelia_mcs,max_delays_ns,16.0667
lobelia_mcs,multicycles,3
lobelia_mcs,period_ns,1.06667
lobelia_mcs,power_mw,155.238
lobelia_mcs,setup_slack_ns,-0.025831
lobelia_mcs,synth_cells,12649
lobelia_mcs,timed_endpoints,21328
lobelia_mcs,wire_length_um,494775
mcs_lane,bench_issue_interval,5
mcs_lane,bench_sustained_pct,98
mcs_lane,cell_area_um2,7414.91
mcs_lane,core_area_um2,12027.1
mcs_lane,die_area_um2,12086.9
mcs_lane,excepted_endpoints,0
mcs_lane,exceptions,2
mcs_lane,hold_slack_ns,0.016411
mcs_lane,period_ns,1.06667
mcs_lane,power_mw,16.6229
mcs_lane,setup_slack_ns,0.00414
mcs_lane,synth_cells,49430
mcs_lane,timed_endpoints,20902
mcs_lane,wire_length_um,221218
mcs_surface,bench_issue_interval,5
mcs_surface,bench_sustained_pct,98
mcs_surface,cell_area_um2,5579.69
mcs_surface,core_area_um2,20031.9
mcs_surface,die_area_um2,20082.8
mcs_surface,excepted_endpoints,0
mcs_surface,exceptions,2
mcs_surface,hold_slack_ns,0.015257
mcs_surface,period_ns,1.06667
mcs_surface,power_mw,72.8461
mcs_surface,setup_slack_ns,0.005897
mcs_surface,synth_cells,37410
mcs_surface,timed_endpoints,19262
mcs_surface,wire_length_um,366005
