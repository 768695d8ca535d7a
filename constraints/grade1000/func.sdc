# CORE CLOCK
# The 1 GHz grade. Port budgets and crossing bounds follow the period.
set core_period 1000
source [file join [file dirname [file dirname [info script]]] functional.sdc]
