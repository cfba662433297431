name,figure,value
cqi_engine,bench_draw_excess_pct,-0.029
cqi_engine,cell_area_um2,13770
cqi_engine,core_area_um2,45727.5
cqi_engine,die_area_um2,46656
cqi_engine,excepted_endpoints,6544
cqi_engine,exceptions,13
cqi_engine,hold_slack_ns,0.005901
cqi_engine,max_delays_ns,42.095
cqi_engine,period_ns,0.625
cqi_engine,power_mw,71.1186
cqi_engine,setup_slack_ns,0.013979
cqi_engine,synth_cells,80217
cqi_engine,timed_endpoints,66806
cqi_engine,wire_length_um,686550
cqi_engine-cap,bench_draw_excess_pct,-0.029
cqi_engine-cap,cell_area_um2,13390
cqi_engine-cap,core_area_um2,45727.5
cqi_engine-cap,die_area_um2,46656
cqi_engine-cap,excepted_endpoints,6540
cqi_engine-cap,exceptions,13
cqi_engine-cap,hold_slack_ns,0.006053
cqi_engine-cap,max_delays_ns,42.254
cqi_engine-cap,period_ns,0.678
cqi_engine-cap,power_mw,66.267
cqi_engine-cap,setup_slack_ns,0.01708
cqi_engine-cap,synth_cells,77829
cqi_engine-cap,timed_endpoints,65070
cqi_engine-cap,wire_length_um,655525
cqi_engine-rehearsal,bench_draw_excess_pct,-0.029
cqi_engine-rehearsal,cell_area_um2,13770
cqi_engine-rehearsal,core_area_um2,45727.5
cqi_engine-rehearsal,die_area_um2,46656
cqi_engine-rehearsal,excepted_endpoints,6544
cqi_engine-rehearsal,exceptions,13
cqi_engine-rehearsal,hold_slack_ns,0.005909
cqi_engine-rehearsal,max_delays_ns,42.095
cqi_engine-rehearsal,period_ns,0.625
cqi_engine-rehearsal,power_mw,71.1189
cqi_engine-rehearsal,setup_slack_ns,0.01386
cqi_engine-rehearsal,synth_cells,80217
cqi_engine-rehearsal,timed_endpoints,66806
cqi_engine-rehearsal,wire_length_um,686569
