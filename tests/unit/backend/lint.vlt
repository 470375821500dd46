`verilator_config
// The shared package carries sizes for every unit, and each unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*/sl_pkg.sv"
// Testbench and wrapper files hold several modules each
lint_off -rule DECLFILENAME -file "*tests/unit/backend/*"
// The golden wrappers leave the outputs of the segment check open
lint_off -rule PINCONNECTEMPTY -file "*tests/unit/backend/ooc_wrappers.sv"
