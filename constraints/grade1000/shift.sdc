# Shift runs both clocks at 100 MHz, as in release 1.1.
source [file join [file dirname [file dirname [info script]]] shift.sdc]
