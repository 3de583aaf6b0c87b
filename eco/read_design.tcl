# READING A ROUTED DATABASE FOR TIMING
# Sourced at the top level by every ECO script, after it sets
#   eco_corners  the corners to read: one (SS, TT or FF), or several
#   eco_db       the database
#   eco_spef     its extracted wires
#   eco_sdc      the mode's constraints
# One corner is read plainly; several are defined as corners of one session,
# each with its libraries and the same extraction, since ASAP7 has one set of
# extraction rules.
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The kit has two releases of the fast SIMPLE library; sign-off reads the
# first, as the glob here does. The SRAM macros, those of the design
# description that the make call names, have a typical view only, which every
# corner reads.
proc eco_read_libraries { corner args } {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_nldm_211120 INVBUF_%s_nldm_220122 OA_%s_nldm_211120 SEQ_%s_nldm_220123
        SIMPLE_%s_nldm_211120} {
      read_liberty {*}$args [glob $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_$corner].lib*]
    }
  }
  foreach macro $::env(ECO_MACROS) {
    read_liberty {*}$args $platform/lib/NLDM/$macro.lib
  }
}

proc eco_read_spef { } {
  global eco_corners eco_spef
  if { [llength $eco_corners] == 1 } {
    read_spef $eco_spef
  } else {
    foreach corner $eco_corners {
      read_spef -corner $corner $eco_spef
    }
  }
}

if { [llength $eco_corners] == 1 } {
  eco_read_libraries [lindex $eco_corners 0]
} else {
  define_corners {*}$eco_corners
  foreach corner $eco_corners {
    eco_read_libraries $corner -corner $corner
  }
}

# DESIGN AND CONSTRAINTS
# The extraction is read twice. The constraints set port delays from the
# mean clock arrival, which they ask for as they are read, so the wires come
# first; the constraints' port loads then reach the nets' models only when
# the wires are read again after them. Recovery, removal and gated-clock
# checks are timed, as sign-off times them.
read_db $eco_db
eco_read_spef
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
eco_read_spef
