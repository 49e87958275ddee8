# Core clock period of each part, in ps, read by every mode. The 1200 MHz
# grade is chosen by TPE_GRADE=1200 in the environment of the tool that reads
# the constraints; without it they describe the 1066.7 MHz part.

set core_period 937.5
if {[info exists ::env(TPE_GRADE)]} {
    switch -- $::env(TPE_GRADE) {
        1066 {set core_period 937.5}
        1200 {set core_period 833.3}
        default {error "TPE_GRADE is $::env(TPE_GRADE), neither 1066 nor 1200"}
    }
}
