# Bit slices of the tile. Each register bit of the recursion, the flux product
# and the accumulator gets a column by its weight within its field, LSB west,
# as the data pins run, and a band by its unit, north to south in the order of
# the data flow. Single-bit and control registers are left free.

# unit band as fractions of the core height, south and north
set ::slice_bands {
  u_recursion     {0.64 0.96}
  u_flux_product  {0.46 0.64}
  u_accumulator   {0.16 0.46}
}
set ::slice_columns 18

# register pattern, field width, weight of the field's first bit, weight of the top bit
set ::slice_fields {
  {u_recursion.g_slot*.value}               9 0 8
  {u_recursion.partial}                    37 0 36
  {u_recursion.real_partial}               37 0 36
  {u_recursion.imag_partial}               37 0 36
  {u_recursion.g_part*.high_rows}          20 17 36
  {u_recursion.g_part*.rounded_low}        18 0 17
  {u_recursion.phasor}                     18 0 17
  {u_flux_product.g_part*.partial}         36 0 35
  {u_flux_product.g_part*.carry_save}      36 0 35
  {u_flux_product.term}                    23 13 35
  {u_accumulator.u_store.g_entry*.value}   32 0 31
  {u_accumulator.base}                     32 0 31
  {u_accumulator.sum_real}                 32 0 31
  {u_accumulator.sum_imag}                 32 0 31
}

# Returns {instance {x1 y1 x2 y2}} in database units for every sliced register.
proc slice_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $::slice_columns}]
  set plan {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(\S+)\[(\d+)\]\$_\w+$} $name -> base bit]} {
      continue
    }
    foreach {pattern field first top} $::slice_fields {
      if {![string match $pattern $base]} {
        continue
      }
      set unit [lindex [split $pattern .] 0]
      lassign [dict get $::slice_bands $unit] south north
      set weight [expr {$first + $bit % $field}]
      set column [expr {min($::slice_columns - 1, int($weight * $::slice_columns / ($top + 1.0)))}]
      set x1 [expr {round([$core xMin] + $column * $width)}]
      set x2 [expr {round([$core xMin] + ($column + 1) * $width)}]
      set y1 [expr {round([$core yMin] + $south * [$core dy])}]
      set y2 [expr {round([$core yMin] + $north * [$core dy])}]
      lappend plan $inst [list $x1 $y1 $x2 $y2]
      break
    }
  }
  return $plan
}
