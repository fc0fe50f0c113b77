# mwanza_iqc_deep, scan shift mode

# Shift is the base top's: test mode holds every capture RAM's A_MEN low, so no read path differs.
source constraints/mwanza_iqc/shift.sdc
