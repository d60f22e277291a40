# TopMetal2 space beside wide lines, on the final GDS
#
# The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider
# than 5.0 um where the two run side by side for more than 50 um. The kit's
# deck, run here with run_drc.py --table=topmetal2, marked nothing on two
# 10 um lines 4 um apart over 100 um, so this deck checks the rule in its
# own words.
# The sign-off configurations run it as an own deck (decks.own), and
# test.sh runs it on small layouts.
#
# Inputs, as the sign-off command gives them: $input (GDS), $top_cell and
# $report (the marker database).

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

# Drawn TopMetal2, as the kit's rule reads it; fill shapes have a datatype
# of their own
topmetal2 = polygons(134, 0).merged

# The parts of every shape that are wider than 5.0 um: an opening by half
# that width keeps them and drops the narrower parts
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
narrow = topmetal2 - wide

# Facing edges closer than 5.0 um over a run of more than 50 um, between two
# wide parts or between a wide part and a narrower one
run = projection_limits(50.001.um, nil)
markers = wide.space(5.0.um, run, projection) + wide.separation(narrow, 5.0.um, run, projection)
markers.output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
puts "tm2_wide_space: #{topmetal2.count} TopMetal2 shapes, #{wide.count} wide, #{markers.count} markers"
