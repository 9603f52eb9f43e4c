# tile port budgets by group, minimum and maximum delay, and clock uncertainty, as the tile's constraints set them
# (Timing budget)
set tile_budgets {
  rx0 {-70.0 350.0}
  rx1 {-70.0 350.0}
  timestamp {0.0 588.0}
  cfg {-25.0 400.0}
  cfg_ready {0.0 850.0}
  cfg_clearing {0.0 820.0}
  evt {-50.0 700.0}
  evt_ready {0.0 588.0}
  scan_in {0.0 588.0}
  scan_out {0.0 588.0}
}
set tile_uncertainty {max 35.0 min 10.0}

# tile port groups: label, direction, pins
set port_groups {
  rx0 input {rx0_*}
  rx1 input {rx1_*}
  timestamp input {rst_n timestamp*}
  cfg input {cfg_*}
  cfg_ready output {cfg_ready}
  cfg_clearing output {cfg_clearing}
  evt output {evt_valid evt_data*}
  evt_ready input {evt_ready}
  scan_in input {scan_in*}
  scan_out output {scan_out*}
}
set unbudgeted {clk scan_en tile_id*}
