name,figure,value
attn_tile,cell_area_um2,4612.65
attn_tile,core_area_um2,7959.98
attn_tile,die_area_um2,8082.69
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.007141
attn_tile,period_ns,1.25
attn_tile,power_mw,7.39326
attn_tile,setup_slack_ns,0.04523
attn_tile,synth_cells,25015
attn_tile,timed_endpoints,25868
attn_tile,wire_length_um,115493
