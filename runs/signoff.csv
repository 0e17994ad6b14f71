name,figure,value
gme,bench_match_cycles,902
gme,bench_stream_cycles,369568
gme,bench_stream_pixels,368640
gme,cell_area_um2,10698.9
gme,core_area_um2,51271.3
gme,die_area_um2,53300.6
gme,excepted_endpoints,0
gme,exceptions,2
gme,hold_slack_ns,0.008596
gme,period_ns,0.909
gme,pixel_rate,0.997489
gme,power_mw,28.4797
gme,setup_slack_ns,0.032219
gme,synth_cells,45822
gme,timed_endpoints,75778
gme,wire_length_um,617934
