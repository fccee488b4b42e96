# pins by the full names that another session on the same database wrote with get_full_name. a name is compared as
# a string and never read as a pattern: a macro's bus bit (wd_in[139]) matches a pattern only with its brackets bare,
# and a register named from a generate block (g_line[1].line_data[408]) only with its brackets escaped. every name
# must be found, or the session stops with the caller's tag
proc pins_by_name {names tag} {
  set wanted {}
  if {[llength $names] == 0} {
    return {}
  }
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[dict exists $wanted $name]} {
      dict set found $name $pin
    }
  }
  foreach name [dict keys $wanted] {
    if {![dict exists $found $name]} {
      error "$tag pin $name not found"
    }
  }
  return $found
}
