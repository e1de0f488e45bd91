# ============================================================================
# layer_rc.tcl  Wire parasitics for the flow's estimates (LAYER_PARASITICS_FILE)
# ============================================================================

# The platform's values first (li1, the cuts), then the per-layer values
# fitted to sign-off's extraction of a routed level, per analysis corner.
#
# Why: on run 017's routes of revision A, the worst path's nets carried
# 0.94 pF (net22817, 4,479 um routed) and 0.37 pF (_024267_, 1,492 um)
# in sign-off's extraction, and setup was -3.22 ns there against -0.27 ns
# on the global-route estimates after their repair. The fit over 27,260
# nets of 20 um or more gives about 0.20 fF and 1.3 ohm per um of signal
# wire at ss_100C_1v60 against the platform's 0.17 fF and 0.89 ohm (met1),
# and 1.2 ohm per um of clock wire against 0.16 (met3): the flow's repairs
# before detailed routing saw wires lighter than sign-off does.

source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [file normalize [info script]]] layer_rc_fit.tcl]
