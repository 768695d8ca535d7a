# The low-power 900 MHz grade is the 900 MHz grade with a clock gate on each
# SRAM port.
source flow/grade900.tcl

# SRAM CLOCK GATES
# Each gate takes the place of the macro's branch buffer on the clock path,
# one pin a gate. The RTL's gate is the register gates' size; this one is
# strong enough to keep the macros' lead, since its delay is the macro's
# whole branch.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
