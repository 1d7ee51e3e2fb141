# clock domains of the registers, traced from each clock pin back through buffers,
# inverters and clock gates to a port or to the pin that the constraints put a clock on

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}

# the database escapes the '/' of flattened levels
proc plain_name { name } {
  return [string map { \\ {} } $name]
}

proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      return ""
    }
    lassign $driver kind object
    if { $kind eq "port" } {
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[plain_name [$inst getName]]/[[$object getMTerm] getName]"
    }
  }
  return ""
}

# clock name by the port or pin that the constraints define it on
proc clock_sources { } {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] [get_name $clock]
    }
  }
  return $sources
}

proc clock_pin { inst } {
  foreach name { CLK clk } {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# register instance -> clock name ("" where no clock of the constraints reaches it)
proc register_domains { } {
  set sources [clock_sources]
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]] } {
      continue
    }
    set clock_pin [clock_pin $inst]
    if { $clock_pin eq "NULL" } {
      continue
    }
    set root [clock_root $clock_pin]
    dict set domains $inst [expr { [dict exists $sources $root] ? [dict get $sources $root] : "" }]
  }
  return $domains
}
