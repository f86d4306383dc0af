s/assign echo_held = reset_event \&\& !take_reset \&\& reset_data\[1\] \&\& epoch_valid \&\& reset_data\[3:2\] == epoch;/assign echo_held = reset_event \&\& !take_reset \&\& reset_data[1];/
