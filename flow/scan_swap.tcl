source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# FLOPS TO SCAN FLOPS
# The scan flop has two more pins than the plain one, so odb cannot swap the
# master in place. Each flop is rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF)} $master_name] && ![string match SDFH* $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {$swapped == 0} {
  error "no flop was swapped"
}
puts "scan swap: $swapped flops now SDFH, scan enable on scan_en"

save_stage scan_swap
