# ============================================================================
# drt_guard.tcl    V1 keep-outs around clock-gate CLK pin cuts
# ============================================================================

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set cut_layer [$tech findLayer V1]

# ----------------------------------------------------------------------------
# Keep-out size
# ----------------------------------------------------------------------------

# The sign-off deck's V1.S.2 asks for 23 nm corner to corner between end-capped
# V1 cuts, and the technology LEF has no such rule. The router keeps its own
# V1 spacing to an obstruction, so each drawn cut is grown by the difference.
set corner_space [expr {round(0.023 * [$tech getDbUnitsPerMicron])}]
set guard_margin [expr {$corner_space - [$cut_layer getSpacing]}]

set guard_masters {ICG*DC_ASAP7_75t_*}
set guard_pin     CLK

# ----------------------------------------------------------------------------
# Obstructions already in the block
# ----------------------------------------------------------------------------

# The routed ECO round starts from a database that holds the keep-outs of the
# first routing, so only missing ones are added.
set present [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $cut_layer} {
    dict set present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}

# ----------------------------------------------------------------------------
# Keep-outs around the drawn cuts
# ----------------------------------------------------------------------------

set gates  0
set added  0
set kept   0
foreach inst [$block getInsts] {
  if {![string match $guard_masters [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $guard_pin]
  if {$iterm eq "NULL"} {
    continue
  }
  incr gates

  # Shapes come back in die coordinates, with the instance orientation applied
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {$layer ne $cut_layer} {
      continue
    }
    set key [list [expr {[$rect xMin] - $guard_margin}] [expr {[$rect yMin] - $guard_margin}] \
                  [expr {[$rect xMax] + $guard_margin}] [expr {[$rect yMax] + $guard_margin}]]
    if {[dict exists $present $key]} {
      incr kept
      continue
    }
    odb::dbObstruction_create $block $cut_layer {*}$key
    dict set present $key 1
    incr added
  }
}

puts "drt_guard: $gates clock gates, $added V1 keep-outs added, $kept present, margin $guard_margin dbu"
if {$gates > 0 && $added + $kept == 0} {
  error "drt_guard: no V1 shape found on $guard_pin of $guard_masters"
}
