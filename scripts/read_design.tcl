# Reads a database, or a netlist of cutter_sce against the kit's LEF views

proc read_design {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }

  # LEF file notes, and cells without Liberty, which no count here needs
  suppress_message ODB 227
  suppress_message ODB 394
  suppress_message ORD 2011

  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef/fakeram7_256x34.lef
  read_lef $lef/fakeram_256x128.lef
  read_verilog $path
  link_design cutter_sce
}

# fill, decap and tap cells carry no logic and are left out of every count
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
