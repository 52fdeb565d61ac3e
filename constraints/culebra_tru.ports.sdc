# ======================================================================
# culebra_tru.ports.sdc
# Functional port budgets against the mean clock arrival
# ======================================================================

source /opt/signoff/sdc.tcl

set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# ---------------------------------------------------------------- detector stream
set detector_inputs [get_ports {det_valid det_data[*] det_last}]
set_input_delay  {*}$clk_arrival -max 320 $detector_inputs
set_input_delay  {*}$clk_arrival -min 0   $detector_inputs
set_output_delay {*}$clk_arrival -max 320 [get_ports det_ready]
set_output_delay {*}$clk_arrival -min 0   [get_ports det_ready]

# ---------------------------------------------------------------- height stream
set height_outputs [get_ports {hgt_tvalid hgt_tdata[*] hgt_tlast}]
set_input_delay  {*}$clk_arrival -max 360 [get_ports hgt_tready]
set_input_delay  {*}$clk_arrival -min 0   [get_ports hgt_tready]
set_output_delay {*}$clk_arrival -max 360 $height_outputs
set_output_delay {*}$clk_arrival -min 0   $height_outputs

# ---------------------------------------------------------------- attribute records
set record_outputs [get_ports {att_valid att_data[*]}]
set_input_delay  {*}$clk_arrival -max 285 [get_ports att_ready]
set_input_delay  {*}$clk_arrival -min 0   [get_ports att_ready]
set_output_delay {*}$clk_arrival -max 285 $record_outputs
set_output_delay {*}$clk_arrival -min 0   $record_outputs

# ---------------------------------------------------------------- APB
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_arrival -max 4000 $apb_inputs
set_input_delay  {*}$pclk_arrival -min 0    $apb_inputs
set_output_delay {*}$pclk_arrival -max 4000 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0    $apb_outputs
