name,figure,value
pce_sector,bench_load_cycles,16388
pce_sector,bench_load_cycles_busy,16471
pce_sector,bench_queries_per_kcycle,951
pce_sector,bench_virus_bank_read_permille_s0,996
pce_sector,bench_virus_bank_read_permille_s1,996
pce_sector,bench_virus_bank_read_permille_s2,996
pce_sector,bench_virus_bank_read_permille_s3,996
pce_sector,bench_virus_bank_read_permille_s4,996
pce_sector,bench_virus_bank_read_permille_s5,997
pce_sector,bench_virus_bank_read_permille_s6,0
pce_sector,bench_virus_bank_read_permille_s7,0
pce_sector,bench_virus_from_ns,14014
pce_sector,bench_virus_load_cycles,16388
pce_sector,bench_virus_to_ns,28813
pce_sector,bench_virus_walk_permille_s0,996
pce_sector,bench_virus_walk_permille_s1,996
pce_sector,bench_virus_walk_permille_s2,996
pce_sector,bench_virus_walk_permille_s3,996
pce_sector,bench_virus_walk_permille_s4,996
pce_sector,bench_virus_walk_permille_s5,997
pce_sector,bench_virus_walk_permille_s6,0
pce_sector,bench_virus_walk_permille_s7,0
pce_sector,cell_area_um2,4727.54
pce_sector,core_area_um2,24080.1
pce_sector,die_area_um2,24080.1
pce_sector,excepted_endpoints,0
pce_sector,exceptions,6
pce_sector,hold_slack_ns,0.013336
pce_sector,period_ns,0.7407
pce_sector,power_mw,99.7906
pce_sector,setup_slack_ns,0.019204
pce_sector,synth_cells,26573
pce_sector,timed_endpoints,32144
pce_sector,wire_length_um,280401
pce_top,bench_load_cycles,16388
pce_top,bench_load_cycles_busy,16471
pce_top,bench_queries_per_kcycle,951
pce_top,bench_virus_bank_read_permille_s0,996
pce_top,bench_virus_bank_read_permille_s1,996
pce_top,bench_virus_bank_read_permille_s2,996
pce_top,bench_virus_bank_read_permille_s3,996
pce_top,bench_virus_bank_read_permille_s4,996
pce_top,bench_virus_bank_read_permille_s5,997
pce_top,bench_virus_bank_read_permille_s6,0
pce_top,bench_virus_bank_read_permille_s7,0
pce_top,bench_virus_from_ns,14014
pce_top,bench_virus_load_cycles,16388
pce_top,bench_virus_to_ns,28813
pce_top,bench_virus_walk_permille_s0,996
pce_top,bench_virus_walk_permille_s1,996
pce_top,bench_virus_walk_permille_s2,996
pce_top,bench_virus_walk_permille_s3,996
pce_top,bench_virus_walk_permille_s4,996
pce_top,bench_virus_walk_permille_s5,997
pce_top,bench_virus_walk_permille_s6,0
pce_top,bench_virus_walk_permille_s7,0
pce_top,cell_area_um2,18870.4
pce_top,core_area_um2,299259
pce_top,die_area_um2,302253
pce_top,excepted_endpoints,2462
pce_top,exceptions,18
pce_top,hold_slack_ns,0.011184
pce_top,max_delays_ns,18.7407
pce_top,period_ns,0.7407
pce_top,power_mw,892.784
pce_top,setup_slack_ns,0.015769
pce_top,synth_cells,90183
pce_top,timed_endpoints,160287
pce_top,wire_length_um,1.30682e+06
pce_top-eco1,bench_load_cycles,16388
pce_top-eco1,bench_load_cycles_busy,16471
pce_top-eco1,bench_queries_per_kcycle,949
pce_top-eco1,bench_virus_bank_read_permille_s0,996
pce_top-eco1,bench_virus_bank_read_permille_s1,996
pce_top-eco1,bench_virus_bank_read_permille_s2,996
pce_top-eco1,bench_virus_bank_read_permille_s3,996
pce_top-eco1,bench_virus_bank_read_permille_s4,996
pce_top-eco1,bench_virus_bank_read_permille_s5,997
pce_top-eco1,bench_virus_bank_read_permille_s6,0
pce_top-eco1,bench_virus_bank_read_permille_s7,0
pce_top-eco1,bench_virus_from_ns,13829
pce_top-eco1,bench_virus_load_cycles,16388
pce_top-eco1,bench_virus_to_ns,28628
pce_top-eco1,bench_virus_walk_permille_s0,996
pce_top-eco1,bench_virus_walk_permille_s1,996
pce_top-eco1,bench_virus_walk_permille_s2,996
pce_top-eco1,bench_virus_walk_permille_s3,996
pce_top-eco1,bench_virus_walk_permille_s4,996
pce_top-eco1,bench_virus_walk_permille_s5,997
pce_top-eco1,bench_virus_walk_permille_s6,0
pce_top-eco1,bench_virus_walk_permille_s7,0
pce_top-eco1,cell_area_um2,17828.4
pce_top-eco1,core_area_um2,299259
pce_top-eco1,die_area_um2,302253
pce_top-eco1,excepted_endpoints,2482
pce_top-eco1,exceptions,18
pce_top-eco1,hold_slack_ns,0.006461
pce_top-eco1,max_delays_ns,18.7407
pce_top-eco1,period_ns,0.7407
pce_top-eco1,power_mw,856.786
pce_top-eco1,setup_slack_ns,0.01038
pce_top-eco1,synth_cells,86089
pce_top-eco1,timed_endpoints,158738
pce_top-eco1,wire_length_um,1.29491e+06
