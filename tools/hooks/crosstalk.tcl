# Coupling settings of the crosstalk estimate

# plain timing, coupling as capacitance to ground
proc coupling_plain {} {
  set_signoff_aim -off
}

# The fitted terms of the aim are left out of both readings, so that on
# and off differ by what switching neighbours do and nothing else.
proc coupling_off {} {
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
  set_signoff_aim -coupling 1
}

proc coupling_on {} {
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
  set_signoff_aim -coupling 2
}

# The full aim picks a larger share for coupling 2 than for coupling 1.
# The off reading takes the share of the on reading, so the two again
# differ by coupling alone.
proc coupling_full {setting} {
  set_signoff_parts -fitted_terms 1 -crosstalk_terms 1
  set_signoff_aim -coupling 2
  if {$setting eq "off"} {
    if {![regexp -- {-share ([0-9.]+)} [get_signoff_aim] -> share]} {
      error "the aim gives no share: [get_signoff_aim]"
    }
    set_signoff_aim -share $share -coupling 1
  }
}

# Repairs on the windowed reading. The aim's layout parts and cures stay
# off, so that only the timing changes and no step adds buffers of its own
# against noise.
proc coupling_repair {} {
  set_signoff_parts -layout 0 -timecheck_fences 0 -noise_cures 0 -fitted_terms 0 -crosstalk_terms 1
  set_signoff_aim -coupling 2
}
