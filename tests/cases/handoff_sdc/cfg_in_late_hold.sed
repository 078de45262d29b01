/-min .*\[get_ports {cfg_in\[0\]}\]$/s/^set_input_delay 0\.0000 /set_input_delay 50.0000 /
