# ============================================================================
# edits.tcl : netlist edits of a functional ECO
# ============================================================================
# The cone file made by cone.py calls these procedures. A new register takes
# its clock, clear and set from the nets of a sibling register on the same
# pins, and its data through a scan multiplexer built like the sibling's.
set eco_block     [ord::get_db_block]
set eco_new_cells {}
set eco_new_ports {}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_attach {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_connect {inst_name pin net_name} {
  eco_attach $inst_name $pin [eco_net $net_name]
}

proc eco_connect_source {inst_name pin source source_pin} {
  eco_attach $inst_name $pin [eco_pin_net $source $source_pin]
}

proc eco_connect_port {inst_name pin port} {
  set bterm [$::eco_block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  eco_attach $inst_name $pin [$bterm getNet]
}

# ============================================================================
# Registers
# ============================================================================
proc eco_register {master_name name} {
  eco_cell $master_name $name
}

proc eco_register_control {name pin} {
  eco_attach $name $pin [eco_pin_net $::eco_sibling $pin]
}

# The multiplexer's scan input is left open until the chain is stitched.
proc eco_register_data {name net_name} {
  set sibling_mux "$::eco_sibling.scan_mux"
  set mux_master [[[eco_inst $sibling_mux] getMaster] getName]
  if {[eco_pin_net $sibling_mux Y] ne [eco_pin_net $::eco_sibling D]} {
    error "eco: $sibling_mux does not drive $::eco_sibling/D"
  }
  set mux "$name.scan_mux"
  eco_cell $mux_master $mux
  eco_connect $mux A1 $net_name
  eco_attach  $mux A2 [eco_pin_net $sibling_mux A2]
  eco_attach  $mux B2 [eco_pin_net $sibling_mux B2]
  eco_connect $mux Y "$name.scan_d"
  eco_connect $name D "$name.scan_d"
}

# ============================================================================
# Ports
# ============================================================================
proc eco_output {port} {
  if {[$::eco_block findBTerm $port] ne "NULL"} {
    error "eco: port $port exists already"
  }
  set bterm [odb::dbBTerm_create [eco_net $port] $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  lappend ::eco_new_ports $port
}

# Every output of the block has a buffer at its pin, and so does a new one.
proc eco_port_driver {port net_name} {
  set buffer "${::eco_prefix}output_$port"
  eco_cell $::eco_port_buffer $buffer
  eco_connect $buffer A $net_name
  eco_attach  $buffer Y [[$::eco_block findBTerm $port] getNet]
}
