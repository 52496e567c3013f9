# Own DRC deck: M1, M2 and M3 gaps under the kit's 18 nm at any edge length.
#
# The flow's KLayout deck for ASAP7 drops each M1, M2 or M3 spacing marker that
# touches an edge of the length class that its rule leaves out (M2.S.1 keeps
# only markers that touch no edge of 36 nm or less, M2.S.2 only those that
# touch no longer edge, and so on). A gap between a short edge, such as a line
# end or a via landing, and a long one is then judged by none of the four
# rules. Every spacing rule of these layers is 18 nm or more, so any two facing
# edges closer than 18 nm break the kit's rules whatever their lengths; this
# deck measures exactly that, on the whole layout. It runs hierarchically
# (deep): a marker between the top's own shapes is in die coordinates, one
# inside a cell or partition in that cell's, with the cell's name. Flat, it ran
# over 15 minutes on the top; deep, 263 s. Sign-off runs it from decks.own in
# signoff/kenitra_nse.toml and signoff/nse_lane.toml; tests/decks/run.sh shows
# it failing on a drawn gap.
#
# Inputs, as sign-off passes them: $input (GDS), $top_cell, $report.

source($input, $top_cell)
report("Own rules: M1 to M3 gaps at short edges", $report)
deep
verbose(false)

m1 = input(19, 0)
m2 = input(20, 0)
m3 = input(30, 0)

m1.space(18.nm, projection).output("M1.gap", "M1 edges closer than 18 nm, whatever their lengths (M1.S.1 to M1.S.4-5)")
m2.space(18.nm, projection).output("M2.gap", "M2 edges closer than 18 nm, whatever their lengths (M2.S.1 to M2.S.4-5)")
m3.space(18.nm, projection).output("M3.gap", "M3 edges closer than 18 nm, whatever their lengths (M3.S.1 to M3.S.4-5)")

puts "OWN DECK FINISHED"
