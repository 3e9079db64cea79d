name,figure,value
orinoco_qrd,bench_cycles_per_tone,13.33
orinoco_qrd,bench_steady_from_ns,4355.4
orinoco_qrd,bench_steady_to_ns,12636.2
orinoco_qrd,cell_area_um2,11941.5
orinoco_qrd,core_area_um2,38074.9
orinoco_qrd,die_area_um2,38929.7
orinoco_qrd,excepted_endpoints,856
orinoco_qrd,exceptions,10
orinoco_qrd,hold_slack_ns,0.004099
orinoco_qrd,max_delays_ns,10.941
orinoco_qrd,period_ns,0.941
orinoco_qrd,power_mw,56.8636
orinoco_qrd,setup_slack_ns,0.003628
orinoco_qrd,synth_cells,79182
orinoco_qrd,timed_endpoints,45432
orinoco_qrd,wire_length_um,577267
