rtl/tru_pkg.sv
rtl/models/fakeram_256x128.sv
rtl/models/ICGx2_ASAP7_75t_R.sv
rtl/tru_sram_256x128.sv
rtl/tru_clock_gate.sv
rtl/tru_lane.sv
rtl/tru_solver_schedule.sv
rtl/tru_solver_restrict.sv
rtl/tru_solver.sv
tests/solver/tb_solver.sv
