# Functional ECO of release 1.1

# Registers whose next state the patch changes
set eco_registers {u_regs.killed_pixels* u_regs.groups*}

# Router's setup read up to 8 ps below sign-off's on release 1.0, so the new logic aims 20 ps above zero
set eco_setup_margin 20
