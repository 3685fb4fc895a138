foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# FRAME
# With a margin given, the frame is that of the placement picture, so that
# the two overlay.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
set frame [list -width $width]
if {[info exists ::env(PICTURE_MARGIN)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin $::env(PICTURE_MARGIN)
  set left [expr {double([$die xMin]) / $dbu - $margin}]
  set right [expr {double([$die xMax]) / $dbu + $margin}]
  set top [expr {double([$die yMax]) / $dbu + $margin}]
  set bottom [expr {double([$die yMin]) / $dbu - $margin - $::env(PICTURE_LEGEND)}]
  set resolution [expr {($right - $left) / $width}]
  set height [expr {int($width * ($top - $bottom) / ($right - $left))}]

  # save_image rounds the picture size down and came out a pixel narrow, so
  # the area is half a pixel larger than the picture it should fill.
  set frame [list -resolution $resolution -area [list $left [expr {$top - ($height + 0.5) * $resolution}] \
    [expr {$left + ($width + 0.5) * $resolution}] $top]]
}

# DISPLAY
# The M9 straps cover most of the block, so supply nets are left out. Filler
# cells fill every gap between the cells after routing and are left out too.
save_image {*}$frame -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PNG_FILE)
