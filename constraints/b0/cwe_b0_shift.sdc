# The shift clocks and budgets do not depend on the functional period, so B0 shifts as A0 does.
source [file join [file dirname [info script]] .. cwe_shift.sdc]
