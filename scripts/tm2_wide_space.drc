# ------------------------------------------------------------------
# tm2_wide_space.drc      Rule TM2.bR of the kit's layout rules
# ------------------------------------------------------------------
# TM2.bR: the space between TopMetal2 lines, where at least one line
# is wider than 5.0 um and the parallel run is more than 50.0 um, is
# at least 5.0 um. A gap narrower than 5.0 um that faces another
# TopMetal2 edge over more than 50.0 um is a marker when it touches a
# part of TopMetal2 that is wider than 5.0 um. Notches count as spaces.
#
#   klayout -b -r tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=DB
#
# Run by tm2_wide_space.py, which reads the marker database.
source($input, $topcell)
report("TM2.bR on #{$topcell}", $report)
flat

space_min = 5.0
width_over = 5.0
run_over = 50.0

metal = input(134, 0)
wide = metal.sized(-(width_over / 2).um).sized((width_over / 2).um)
gaps = metal.space(space_min.um, projection, projection_limits((run_over + 0.001).um, nil))
found = gaps.polygons.interacting(wide)
found.output("TM2.bR", "space < #{space_min} um beside a TopMetal2 line wider than " \
             "#{width_over} um over a parallel run of more than #{run_over} um")
puts "TM2.bR: #{metal.count} TopMetal2 polygons, #{wide.count} wide parts, " \
     "#{gaps.count} short gaps, #{found.count} markers"
puts "TM2.bR deck completed"
