name,figure,value
penticton_ecc,bench_read_gbps,281.6
penticton_ecc,bench_write_gbps,281.6
penticton_ecc,cell_area_um2,15473
penticton_ecc,core_area_um2,37205.4
penticton_ecc,die_area_um2,38983.9
penticton_ecc,excepted_endpoints,3142
penticton_ecc,exceptions,15
penticton_ecc,hold_slack_ns,0.005144
penticton_ecc,max_delays_ns,0.909
penticton_ecc,period_ns,0.909
penticton_ecc,power_mw,172.64
penticton_ecc,setup_slack_ns,0.018841
penticton_ecc,synth_cells,86887
penticton_ecc,timed_endpoints,97544
penticton_ecc,wire_length_um,724675
penticton_ecc_revb,bench_read_gbps,281.6
penticton_ecc_revb,bench_write_gbps,281.6
penticton_ecc_revb,cell_area_um2,15665.1
penticton_ecc_revb,core_area_um2,35294.3
penticton_ecc_revb,die_area_um2,37013.1
penticton_ecc_revb,excepted_endpoints,3142
penticton_ecc_revb,exceptions,15
penticton_ecc_revb,hold_slack_ns,0.005025
penticton_ecc_revb,max_delays_ns,0.909
penticton_ecc_revb,period_ns,0.909
penticton_ecc_revb,power_mw,174.344
penticton_ecc_revb,setup_slack_ns,0.018686
penticton_ecc_revb,synth_cells,86887
penticton_ecc_revb,timed_endpoints,97544
penticton_ecc_revb,wire_length_um,756721
