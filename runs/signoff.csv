name,figure,value
akita_iq,bench_cycles,3615
akita_iq,bench_hamming_bus0,7.53
akita_iq,bench_hamming_bus1,7.53
akita_iq,bench_hamming_bus2,7.53
akita_iq,bench_hamming_bus3,7.53
akita_iq,bench_hamming_bus4,7.53
akita_iq,bench_hamming_bus5,7.53
akita_iq,bench_hamming_bus6,7.53
akita_iq,bench_hamming_bus7,7.53
akita_iq,bench_occupancy_pct,80
akita_iq,bench_uops_per_cycle,4
akita_iq,bench_virus_end_ns,4470
akita_iq,bench_virus_start_ns,4444
akita_iq,cell_area_um2,8543.62
akita_iq,core_area_um2,26865.1
akita_iq,die_area_um2,85565.5
akita_iq,excepted_endpoints,0
akita_iq,exceptions,6
akita_iq,hold_slack_ns,0.007709
akita_iq,period_ns,1.25
akita_iq,power_mw,70.2836
akita_iq,setup_slack_ns,0.020093
akita_iq,synth_cells,44668
akita_iq,timed_endpoints,27242
akita_iq,wire_length_um,1.04827e+06
akita_iq-800,bench_cycles,3615
akita_iq-800,bench_hamming_bus0,7.53
akita_iq-800,bench_hamming_bus1,7.53
akita_iq-800,bench_hamming_bus2,7.53
akita_iq-800,bench_hamming_bus3,7.53
akita_iq-800,bench_hamming_bus4,7.53
akita_iq-800,bench_hamming_bus5,7.53
akita_iq-800,bench_hamming_bus6,7.53
akita_iq-800,bench_hamming_bus7,7.53
akita_iq-800,bench_occupancy_pct,80
akita_iq-800,bench_uops_per_cycle,4
akita_iq-800,bench_virus_end_ns,4470
akita_iq-800,bench_virus_start_ns,4444
akita_iq-800,cell_area_um2,8309.65
akita_iq-800,core_area_um2,26865.1
akita_iq-800,die_area_um2,85565.5
akita_iq-800,excepted_endpoints,0
akita_iq-800,exceptions,6
akita_iq-800,hold_slack_ns,0.007306
akita_iq-800,period_ns,1.25
akita_iq-800,power_mw,70.7361
akita_iq-800,setup_slack_ns,0.019729
akita_iq-800,synth_cells,42492
akita_iq-800,timed_endpoints,27310
akita_iq-800,wire_length_um,1.01451e+06
akita_iq-900,bench_cycles,2644
akita_iq-900,bench_hamming_bus0,7.53
akita_iq-900,bench_hamming_bus1,7.53
akita_iq-900,bench_hamming_bus2,7.53
akita_iq-900,bench_hamming_bus3,7.53
akita_iq-900,bench_hamming_bus4,7.53
akita_iq-900,bench_hamming_bus5,7.53
akita_iq-900,bench_hamming_bus6,7.53
akita_iq-900,bench_hamming_bus7,7.53
akita_iq-900,bench_occupancy_pct,80
akita_iq-900,bench_uops_per_cycle,4
akita_iq-900,bench_virus_end_ns,4470
akita_iq-900,bench_virus_start_ns,4444
akita_iq-900,cell_area_um2,8554.65
akita_iq-900,core_area_um2,26865.1
akita_iq-900,die_area_um2,85565.5
akita_iq-900,excepted_endpoints,0
akita_iq-900,exceptions,6
akita_iq-900,hold_slack_ns,0.00739
akita_iq-900,period_ns,1.111
akita_iq-900,power_mw,81.1137
akita_iq-900,setup_slack_ns,0.009953
akita_iq-900,synth_cells,44145
akita_iq-900,timed_endpoints,27310
akita_iq-900,wire_length_um,1.05616e+06
akita_iq_eco-800,bench_cycles,3615
akita_iq_eco-800,bench_hamming_bus0,7.53
akita_iq_eco-800,bench_hamming_bus1,7.53
akita_iq_eco-800,bench_hamming_bus2,7.53
akita_iq_eco-800,bench_hamming_bus3,7.53
akita_iq_eco-800,bench_hamming_bus4,7.53
akita_iq_eco-800,bench_hamming_bus5,7.53
akita_iq_eco-800,bench_hamming_bus6,7.53
akita_iq_eco-800,bench_hamming_bus7,7.53
akita_iq_eco-800,bench_occupancy_pct,80
akita_iq_eco-800,bench_uops_per_cycle,4
akita_iq_eco-800,bench_virus_end_ns,4470
akita_iq_eco-800,bench_virus_start_ns,4444
akita_iq_eco-800,cell_area_um2,8396.83
akita_iq_eco-800,core_area_um2,26865.1
akita_iq_eco-800,die_area_um2,85565.5
akita_iq_eco-800,excepted_endpoints,0
akita_iq_eco-800,exceptions,6
akita_iq_eco-800,hold_slack_ns,0.007406
akita_iq_eco-800,period_ns,1.25
akita_iq_eco-800,power_mw,70.8282
akita_iq_eco-800,setup_slack_ns,0.024844
akita_iq_eco-800,synth_cells,42961
akita_iq_eco-800,timed_endpoints,27310
akita_iq_eco-800,wire_length_um,1.04819e+06
akita_iq_eco-900,bench_cycles,2644
akita_iq_eco-900,bench_hamming_bus0,7.53
akita_iq_eco-900,bench_hamming_bus1,7.53
akita_iq_eco-900,bench_hamming_bus2,7.53
akita_iq_eco-900,bench_hamming_bus3,7.53
akita_iq_eco-900,bench_hamming_bus4,7.53
akita_iq_eco-900,bench_hamming_bus5,7.53
akita_iq_eco-900,bench_hamming_bus6,7.53
akita_iq_eco-900,bench_hamming_bus7,7.53
akita_iq_eco-900,bench_occupancy_pct,80
akita_iq_eco-900,bench_uops_per_cycle,4
akita_iq_eco-900,bench_virus_end_ns,4470
akita_iq_eco-900,bench_virus_start_ns,4444
akita_iq_eco-900,cell_area_um2,8487.88
akita_iq_eco-900,core_area_um2,26865.1
akita_iq_eco-900,die_area_um2,85565.5
akita_iq_eco-900,excepted_endpoints,0
akita_iq_eco-900,exceptions,6
akita_iq_eco-900,hold_slack_ns,0.006912
akita_iq_eco-900,period_ns,1.111
akita_iq_eco-900,power_mw,80.7051
akita_iq_eco-900,setup_slack_ns,0.01155
akita_iq_eco-900,synth_cells,43568
akita_iq_eco-900,timed_endpoints,27310
akita_iq_eco-900,wire_length_um,1.05165e+06
slow_tile,bench_cycles,3615
slow_tile,bench_hamming_bus0,7.53
slow_tile,bench_hamming_bus1,7.53
slow_tile,bench_hamming_bus2,7.53
slow_tile,bench_hamming_bus3,7.53
slow_tile,bench_hamming_bus4,7.53
slow_tile,bench_hamming_bus5,7.53
slow_tile,bench_hamming_bus6,7.53
slow_tile,bench_hamming_bus7,7.53
slow_tile,bench_occupancy_pct,80
slow_tile,bench_uops_per_cycle,4
slow_tile,bench_virus_end_ns,4470
slow_tile,bench_virus_start_ns,4444
slow_tile,cell_area_um2,3006.35
slow_tile,core_area_um2,4992.69
slow_tile,die_area_um2,5146.48
slow_tile,excepted_endpoints,0
slow_tile,exceptions,2
slow_tile,hold_slack_ns,0.007412
slow_tile,period_ns,1.25
slow_tile,power_mw,6.00594
slow_tile,setup_slack_ns,0.022265
slow_tile,synth_cells,14624
slow_tile,timed_endpoints,15500
slow_tile,wire_length_um,155492
slow_tile-800,bench_cycles,3615
slow_tile-800,bench_hamming_bus0,7.53
slow_tile-800,bench_hamming_bus1,7.53
slow_tile-800,bench_hamming_bus2,7.53
slow_tile-800,bench_hamming_bus3,7.53
slow_tile-800,bench_hamming_bus4,7.53
slow_tile-800,bench_hamming_bus5,7.53
slow_tile-800,bench_hamming_bus6,7.53
slow_tile-800,bench_hamming_bus7,7.53
slow_tile-800,bench_occupancy_pct,80
slow_tile-800,bench_uops_per_cycle,4
slow_tile-800,bench_virus_end_ns,4470
slow_tile-800,bench_virus_start_ns,4444
slow_tile-800,cell_area_um2,3044.6
slow_tile-800,core_area_um2,4992.69
slow_tile-800,die_area_um2,5146.48
slow_tile-800,excepted_endpoints,0
slow_tile-800,exceptions,2
slow_tile-800,hold_slack_ns,0.00766
slow_tile-800,period_ns,1.25
slow_tile-800,power_mw,6.15074
slow_tile-800,setup_slack_ns,0.028476
slow_tile-800,synth_cells,14624
slow_tile-800,timed_endpoints,15500
slow_tile-800,wire_length_um,155964
slow_tile-900,bench_cycles,2644
slow_tile-900,bench_hamming_bus0,7.53
slow_tile-900,bench_hamming_bus1,7.53
slow_tile-900,bench_hamming_bus2,7.53
slow_tile-900,bench_hamming_bus3,7.53
slow_tile-900,bench_hamming_bus4,7.53
slow_tile-900,bench_hamming_bus5,7.53
slow_tile-900,bench_hamming_bus6,7.53
slow_tile-900,bench_hamming_bus7,7.53
slow_tile-900,bench_occupancy_pct,80
slow_tile-900,bench_uops_per_cycle,4
slow_tile-900,bench_virus_end_ns,4470
slow_tile-900,bench_virus_start_ns,4444
slow_tile-900,cell_area_um2,3044.57
slow_tile-900,core_area_um2,4992.69
slow_tile-900,die_area_um2,5146.48
slow_tile-900,excepted_endpoints,0
slow_tile-900,exceptions,2
slow_tile-900,hold_slack_ns,0.006698
slow_tile-900,period_ns,1.111
slow_tile-900,power_mw,6.97071
slow_tile-900,setup_slack_ns,0.027355
slow_tile-900,synth_cells,14565
slow_tile-900,timed_endpoints,15500
slow_tile-900,wire_length_um,160015
