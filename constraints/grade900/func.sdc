# CORE CLOCK
# The 900 MHz grade. Port budgets and crossing bounds follow the period.
set core_period 1111
source [file join [file dirname [file dirname [info script]]] functional.sdc]
