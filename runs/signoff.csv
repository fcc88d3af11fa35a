name,figure,value
nemours_rbn,bench_conflict_free_latency_cycles,32
nemours_rbn,bench_cycles,12092
nemours_rbn,bench_sustained_events_per_cycle,1.8713
nemours_rbn,cell_area_um2,755084
nemours_rbn,core_area_um2,4.0297e+06
nemours_rbn,die_area_um2,4.11584e+06
nemours_rbn,excepted_endpoints,8
nemours_rbn,exceptions,6
nemours_rbn,hold_slack_ns,0.06958
nemours_rbn,max_delays_ns,4.3475
nemours_rbn,period_ns,8.695
nemours_rbn,power_mw,28.2229
nemours_rbn,setup_slack_ns,0.634421
nemours_rbn,synth_cells,31717
nemours_rbn,timed_endpoints,29478
nemours_rbn,wire_length_um,2.64497e+06
nemours_rbn_1024,bench_conflict_free_latency_cycles,32
nemours_rbn_1024,bench_cycles,12092
nemours_rbn_1024,bench_sustained_events_per_cycle,1.8887
nemours_rbn_1024,cell_area_um2,736305
nemours_rbn_1024,core_area_um2,4.0297e+06
nemours_rbn_1024,die_area_um2,4.11584e+06
nemours_rbn_1024,excepted_endpoints,14
nemours_rbn_1024,exceptions,8
nemours_rbn_1024,hold_slack_ns,0.06772
nemours_rbn_1024,max_delays_ns,4.3475
nemours_rbn_1024,multicycles,3
nemours_rbn_1024,period_ns,8.695
nemours_rbn_1024,power_mw,23.3706
nemours_rbn_1024,setup_slack_ns,0.671724
nemours_rbn_1024,synth_cells,31289
nemours_rbn_1024,timed_endpoints,29578
nemours_rbn_1024,wire_length_um,2.50581e+06
nemours_rbn_133,bench_conflict_free_latency_cycles,32
nemours_rbn_133,bench_cycles,12092
nemours_rbn_133,bench_sustained_events_per_cycle,1.8705
nemours_rbn_133,cell_area_um2,747184
nemours_rbn_133,core_area_um2,4.0297e+06
nemours_rbn_133,die_area_um2,4.11584e+06
nemours_rbn_133,excepted_endpoints,8
nemours_rbn_133,exceptions,6
nemours_rbn_133,hold_slack_ns,0.064634
nemours_rbn_133,max_delays_ns,3.75
nemours_rbn_133,period_ns,7.5
nemours_rbn_133,power_mw,32.3168
nemours_rbn_133,setup_slack_ns,0.07485
nemours_rbn_133,synth_cells,31983
nemours_rbn_133,timed_endpoints,29484
nemours_rbn_133,wire_length_um,2.66537e+06
nemours_rbn_compact,bench_conflict_free_latency_cycles,32
nemours_rbn_compact,bench_cycles,12092
nemours_rbn_compact,bench_sustained_events_per_cycle,1.8705
nemours_rbn_compact,cell_area_um2,745909
nemours_rbn_compact,core_area_um2,3.61646e+06
nemours_rbn_compact,die_area_um2,3.69815e+06
nemours_rbn_compact,excepted_endpoints,16
nemours_rbn_compact,exceptions,8
nemours_rbn_compact,hold_slack_ns,0.087622
nemours_rbn_compact,max_delays_ns,4.3475
nemours_rbn_compact,multicycles,3
nemours_rbn_compact,period_ns,8.695
nemours_rbn_compact,power_mw,22.804
nemours_rbn_compact,setup_slack_ns,0.846969
nemours_rbn_compact,synth_cells,31139
nemours_rbn_compact,timed_endpoints,29541
nemours_rbn_compact,wire_length_um,2.42596e+06
nemours_rbn_eco,bench_conflict_free_latency_cycles,32
nemours_rbn_eco,bench_cycles,12092
nemours_rbn_eco,bench_sustained_events_per_cycle,1.8705
nemours_rbn_eco,cell_area_um2,755084
nemours_rbn_eco,core_area_um2,4.0297e+06
nemours_rbn_eco,die_area_um2,4.11584e+06
nemours_rbn_eco,eco_cells_added_or_moved,0
nemours_rbn_eco,excepted_endpoints,8
nemours_rbn_eco,exceptions,6
nemours_rbn_eco,hold_slack_ns,0.069592
nemours_rbn_eco,max_delays_ns,4.3475
nemours_rbn_eco,period_ns,8.695
nemours_rbn_eco,power_mw,28.1164
nemours_rbn_eco,setup_slack_ns,0.634313
nemours_rbn_eco,synth_cells,31753
nemours_rbn_eco,timed_endpoints,29482
nemours_rbn_eco,wire_length_um,2.64738e+06
nemours_rbn_lp,bench_conflict_free_latency_cycles,32
nemours_rbn_lp,bench_cycles,12092
nemours_rbn_lp,bench_sustained_events_per_cycle,1.8705
nemours_rbn_lp,cell_area_um2,742641
nemours_rbn_lp,core_area_um2,4.0297e+06
nemours_rbn_lp,die_area_um2,4.11584e+06
nemours_rbn_lp,excepted_endpoints,16
nemours_rbn_lp,exceptions,8
nemours_rbn_lp,hold_slack_ns,0.057676
nemours_rbn_lp,max_delays_ns,4.3475
nemours_rbn_lp,multicycles,3
nemours_rbn_lp,period_ns,8.695
nemours_rbn_lp,power_mw,22.8289
nemours_rbn_lp,setup_slack_ns,0.735928
nemours_rbn_lp,synth_cells,31139
nemours_rbn_lp,timed_endpoints,29541
nemours_rbn_lp,wire_length_um,2.41803e+06
