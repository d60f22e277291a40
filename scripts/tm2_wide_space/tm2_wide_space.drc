# TopMetal2 space beside wide lines

# Read the GDS that the sign-off command or test.sh gives
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

# Take drawn TopMetal2, as the kit's rule TM2.bR reads it; fill has a
# datatype of its own
topmetal2 = polygons(134, 0).merged

# Keep the parts wider than 5.0 um by an opening of half that width
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
narrow = topmetal2 - wide

# Mark facing edges under 5.0 um apart over a run of more than 50 um. The
# kit's own deck, run with run_drc.py --table=topmetal2, marked nothing on
# two 10 um lines 4 um apart over 100 um, so the rule is written out here.
run = projection_limits(50.001.um, nil)
markers = wide.space(5.0.um, run, projection) + wide.separation(narrow, 5.0.um, run, projection)
markers.output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
puts "tm2_wide_space: #{topmetal2.count} TopMetal2 shapes, #{wide.count} wide, #{markers.count} markers"
