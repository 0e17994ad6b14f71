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
gme_1g2,bench_match_cycles,902
gme_1g2,bench_stream_cycles,369568
gme_1g2,bench_stream_pixels,368640
gme_1g2,cell_area_um2,10800.4
gme_1g2,core_area_um2,51271.3
gme_1g2,die_area_um2,53300.6
gme_1g2,excepted_endpoints,0
gme_1g2,exceptions,2
gme_1g2,hold_slack_ns,0.009311
gme_1g2,period_ns,0.833
gme_1g2,pixel_rate,0.997489
gme_1g2,power_mw,30.9814
gme_1g2,setup_slack_ns,0.032282
gme_1g2,synth_cells,45609
gme_1g2,timed_endpoints,75778
gme_1g2,wire_length_um,619783
gme_ram128,bench_match_cycles,902
gme_ram128,bench_stream_cycles,369568
gme_ram128,bench_stream_pixels,368640
gme_ram128,cell_area_um2,10606.9
gme_ram128,core_area_um2,51271.3
gme_ram128,die_area_um2,53300.6
gme_ram128,excepted_endpoints,0
gme_ram128,exceptions,2
gme_ram128,hold_slack_ns,0.007079
gme_ram128,period_ns,0.909
gme_ram128,pixel_rate,0.997489
gme_ram128,power_mw,42.1593
gme_ram128,setup_slack_ns,0.039449
gme_ram128,synth_cells,45678
gme_ram128,timed_endpoints,75898
gme_ram128,wire_length_um,575299
gme_square,bench_match_cycles,902
gme_square,bench_stream_cycles,369568
gme_square,bench_stream_pixels,368640
gme_square,cell_area_um2,10624.5
gme_square,core_area_um2,48220.2
gme_square,die_area_um2,50136.1
gme_square,excepted_endpoints,0
gme_square,exceptions,2
gme_square,hold_slack_ns,0.009124
gme_square,period_ns,0.909
gme_square,pixel_rate,0.997489
gme_square,power_mw,28.599
gme_square,setup_slack_ns,0.030455
gme_square,synth_cells,45822
gme_square,timed_endpoints,75778
gme_square,wire_length_um,534712
