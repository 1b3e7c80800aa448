# Extraction as the sign-off makes it, shared by the ECO, the final stage and the hand-off views

# Via resistance as the technology LEF gives it. Every stage sources the platform's wire estimates,
# which set the cut layers to a tenth of it, and the database keeps that.
proc restore_via_resistance {} {
  set tech [ord::get_db_tech]
  set layer ""
  set lef [open $::tech_lef]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [$tech findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
      }
    }
  }
  close $lef
}

# The rules are nominal only. The slow corner takes maximum RC and the fast one minimum RC, made by
# scaling the capacitance unit of one extraction by 1.12 and 0.88.
set corner_capacitance {slow 1.12 fast 0.88}

proc scale_spef {nominal spef scale} {
  set source [open $nominal]
  set target [open $spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
}

# Writes STEM_slow.spef and STEM_fast.spef, and reads each into its corner
proc extract_corners {stem} {
  restore_via_resistance
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef ${stem}_nominal.spef
  dict for {corner scale} $::corner_capacitance {
    scale_spef ${stem}_nominal.spef ${stem}_$corner.spef $scale
    read_spef -corner $corner ${stem}_$corner.spef
  }
  file delete ${stem}_nominal.spef
}
