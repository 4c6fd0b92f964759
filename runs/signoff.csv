name,figure,value
usb_ep_engine,bench_link_rx_words_per_cycle,0.996
usb_ep_engine,bench_link_tx_words_per_cycle,1
usb_ep_engine,bench_packer_in_words_per_cycle,0.9998
usb_ep_engine,bench_packer_out_words_per_cycle,0.9915
usb_ep_engine,cell_area_um2,13545.9
usb_ep_engine,core_area_um2,31302.6
usb_ep_engine,die_area_um2,32087.4
usb_ep_engine,excepted_endpoints,761
usb_ep_engine,exceptions,53
usb_ep_engine,hold_slack_ns,0.005177
usb_ep_engine,max_delays_ns,1.111
usb_ep_engine,period_ns,1.111
usb_ep_engine,power_mw,74.6098
usb_ep_engine,setup_slack_ns,0.016365
usb_ep_engine,synth_cells,84915
usb_ep_engine,timed_endpoints,99176
usb_ep_engine,wire_length_um,816343
