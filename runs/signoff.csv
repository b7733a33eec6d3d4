name,figure,value
trc_chip,bench_sustained_mvps,100
trc_chip,cell_area_um2,1.56368e+06
trc_chip,core_area_um2,5.5566e+06
trc_chip,die_area_um2,9.72972e+06
trc_chip,excepted_endpoints,15232
trc_chip,exceptions,16
trc_chip,hold_slack_ns,0.033342
trc_chip,max_delays_ns,28.695
trc_chip,period_ns,8.695
trc_chip,power_mw,61.9253
trc_chip,setup_slack_ns,0.261501
trc_chip,synth_cells,59423
trc_chip,timed_endpoints,65104
trc_chip,wire_length_um,5.09393e+06
