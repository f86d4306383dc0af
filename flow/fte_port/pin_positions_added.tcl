# pins added after the positions were frozen, on free M5 tracks of the lower edge
place_pin -pin_name {crd_epoch_echoed} -layer M5 -location {63.0360 0.0420} -pin_size {0.0240 0.0840}
