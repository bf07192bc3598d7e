# Trim of the clock chains that the tree stage built

proc chain_of {iterm} {
  set chain {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {(^|/)clock_(lag|tap)_|^clock_[a-z]+_delay_} [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
}

proc trim_chain {chain target probes sizes} {
  set miss [expr {[mean_arrival $probes slow] - $target}]
  foreach pass {1 2} {
    foreach inst $chain {
      set best [[$inst getMaster] getName]
      foreach cell $sizes {
        if {abs($miss) < 0.005} {
          break
        }
        replace_cell [get_cells [$inst getName]] $cell
        set now [expr {[mean_arrival $probes slow] - $target}]
        if {abs($now) < abs($miss)} {
          set miss $now
          set best $cell
        }
      }
      replace_cell [get_cells [$inst getName]] $best
    }
  }
  return $miss
}

# Delay cells in front of an SRAM clock pin first, then its tap buffers
proc trim_sram {sram target} {
  set pin [get_pins [$sram getName]/A_CLK]
  set lags {}
  set taps {}
  foreach inst [chain_of [$sram findITerm A_CLK]] {
    if {[string match *clock_tap_* [$inst getName]]} {
      lappend taps $inst
    } else {
      lappend lags $inst
    }
  }
  trim_chain $lags $target [list $pin] $::env(TOP_CLOCK_TRIM_CELLS)
  return [trim_chain $taps $target [list $pin] $::env(TOP_CLOCK_TAP_SIZES)]
}
