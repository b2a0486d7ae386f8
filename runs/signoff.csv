name,figure,value
attn_tile,cell_area_um2,4632.65
attn_tile,core_area_um2,7959.98
attn_tile,die_area_um2,8082.69
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.011469
attn_tile,period_ns,1.25
attn_tile,power_mw,7.34361
attn_tile,setup_slack_ns,0.020322
attn_tile,synth_cells,25015
attn_tile,timed_endpoints,25868
attn_tile,wire_length_um,115582
attn_tile_900,cell_area_um2,4648.63
attn_tile_900,core_area_um2,7959.98
attn_tile_900,die_area_um2,8082.69
attn_tile_900,excepted_endpoints,0
attn_tile_900,exceptions,2
attn_tile_900,hold_slack_ns,0.013846
attn_tile_900,period_ns,1.111
attn_tile_900,power_mw,8.47462
attn_tile_900,setup_slack_ns,0.018835
attn_tile_900,synth_cells,24914
attn_tile_900,timed_endpoints,25868
attn_tile_900,wire_length_um,114590
attn_tile_900_spares,cell_area_um2,4685.81
attn_tile_900_spares,core_area_um2,7959.98
attn_tile_900_spares,die_area_um2,8082.69
attn_tile_900_spares,excepted_endpoints,0
attn_tile_900_spares,exceptions,2
attn_tile_900_spares,hold_slack_ns,0.013769
attn_tile_900_spares,period_ns,1.111
attn_tile_900_spares,power_mw,8.57682
attn_tile_900_spares,setup_slack_ns,0.029149
attn_tile_900_spares,synth_cells,24914
attn_tile_900_spares,timed_endpoints,25900
attn_tile_900_spares,wire_length_um,115407
attn_top,bench_block_cycles,7180
attn_top,cell_area_um2,3877.36
attn_top,core_area_um2,60819.6
attn_top,die_area_um2,161660
attn_top,excepted_endpoints,670
attn_top,exceptions,10
attn_top,hold_slack_ns,0.01232
attn_top,max_delays_ns,11.25
attn_top,period_ns,1.25
attn_top,power_mw,186.806
attn_top,setup_slack_ns,0.032701
attn_top,synth_cells,13249
attn_top,timed_endpoints,33754
attn_top,wire_length_um,806786
attn_top_900,bench_block_cycles,7190
attn_top_900,cell_area_um2,3949.5
attn_top_900,core_area_um2,60819.6
attn_top_900,die_area_um2,161660
attn_top_900,excepted_endpoints,672
attn_top_900,exceptions,10
attn_top_900,hold_slack_ns,0.012312
attn_top_900,max_delays_ns,11.111
attn_top_900,period_ns,1.111
attn_top_900,power_mw,214.458
attn_top_900,setup_slack_ns,0.013328
attn_top_900,synth_cells,13273
attn_top_900,timed_endpoints,33758
attn_top_900,wire_length_um,821208
attn_top_900_spares,bench_block_cycles,7190
attn_top_900_spares,cell_area_um2,3877.49
attn_top_900_spares,core_area_um2,60819.6
attn_top_900_spares,die_area_um2,161660
attn_top_900_spares,excepted_endpoints,674
attn_top_900_spares,exceptions,10
attn_top_900_spares,hold_slack_ns,0.009925
attn_top_900_spares,max_delays_ns,11.111
attn_top_900_spares,period_ns,1.111
attn_top_900_spares,power_mw,215.945
attn_top_900_spares,setup_slack_ns,0.037198
attn_top_900_spares,synth_cells,13244
attn_top_900_spares,timed_endpoints,33826
attn_top_900_spares,wire_length_um,823833
attn_top_eco,bench_block_cycles,7180
attn_top_eco,cell_area_um2,3878.56
attn_top_eco,core_area_um2,60819.6
attn_top_eco,die_area_um2,161660
attn_top_eco,excepted_endpoints,672
attn_top_eco,exceptions,10
attn_top_eco,hold_slack_ns,0.01232
attn_top_eco,max_delays_ns,11.25
attn_top_eco,period_ns,1.25
attn_top_eco,power_mw,186.807
attn_top_eco,setup_slack_ns,0.03183
attn_top_eco,synth_cells,13265
attn_top_eco,timed_endpoints,33758
attn_top_eco,wire_length_um,807110
