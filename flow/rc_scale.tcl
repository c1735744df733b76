# ============================================================================
# rc_scale.tcl  Signal wire capacitance of the estimates, scaled to extraction
# ============================================================================
# The repairs after the tree and after global routing time the block with
# the platform's wire capacitance per layer. On run 010's database the
# routed, extracted capacitance of the nets that the global route estimated
# at 5 fF or more (9,492 nets) was a median 1.16 times that estimate
# (quartiles 1.04 and 1.26); the worst extracted path, to
# u_lookup.d_set_q[18], had +57.0 ps at global route and -95.1 ps extracted,
# with every net on it 9% to 40% heavier (runs/013). The layers' signal
# capacitance is therefore multiplied by PFA_RC_CAP_SCALE here, so that
# repair sees the extracted loads. Resistance, vias and the clock wire
# setting of flow/pre_cts.tcl stay as they are: the clock arrivals at
# global route were already 15 ps later than extracted.
#
# The platform's own settings are read from its file at run time and each
# capacitance is scaled; nothing of the platform is copied.

proc pfa_scale_rc {scale} {
  set path $::env(PLATFORM_DIR)/setRC.tcl
  set file [open $path]
  set text [read $file]
  close $file
  set scaled 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    set command [lindex $words 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
      utl::error FLW 441 "unexpected line in $path: $line"
    }
    # Vias have no capacitance, and the clock wire is set by flow/pre_cts.tcl
    if {"-via" in $words || "-clock" in $words} {
      continue
    }
    set at [lsearch -exact $words -capacitance]
    if {$at < 0} {
      utl::error FLW 442 "no capacitance in $path: $line"
    }
    set value [lindex $words [expr {$at + 1}]]
    if {![string is double -strict $value]} {
      utl::error FLW 443 "capacitance '$value' is not a number in $path: $line"
    }
    lset words [expr {$at + 1}] [expr {$value * $scale}]
    {*}$words
    incr scaled
  }
  if {$scaled < 2} {
    utl::error FLW 444 "only $scaled wire settings found in $path"
  }
  utl::info FLW 445 "signal wire capacitance of $scaled layer and wire settings scaled by $scale"
}

if {[env_var_exists_and_non_empty PFA_RC_CAP_SCALE] && $::env(PFA_RC_CAP_SCALE) != 1.0} {
  pfa_scale_rc $::env(PFA_RC_CAP_SCALE)
}
