# a register that the design does not have
set_false_path -to [get_pins u_core.no_such_register/D]
