# CORE CLOCK
# Release 1.0 and 1.1 run the core at 800 MHz.
set core_period 1250
source [file join [file dirname [info script]] functional.sdc]
