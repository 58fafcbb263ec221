# Layout reading helpers

# Read a database on its own, so that both levels can be open in one session
proc read_block {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  puts "read [$block getName] from $path, [llength [$block getInsts]] instances"
  return $block
}

# Sort a master into macro, fill, tap, decap or logic
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    return fill
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  return logic
}

proc master_area {master} {
  set micron [[$master getLib] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Take a database path from the environment, failing when it is not given
proc database_argument {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
