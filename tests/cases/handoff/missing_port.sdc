set_input_delay -clock core_clk -max 2.9 [get_ports {region_data[512]}]
