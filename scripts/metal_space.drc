# Spacing of M1, M2 and M3 in a GDS: every gap under 18 nm, whatever the lengths of the edges that face it
#
# The kit's design rules (ASAP7 design rule manual, rules M1.S.1 to M3.S.6) ask at least 18 nm between
# any two edges of one of these layers, and more where an edge is short or the gap lies between
# corners. This check measures the 18 nm floor with the euclidean metric, so that it also finds gaps
# between short edges, such as facing line ends and jogs, and between corners.
#
# Markers are flattened, so that the report gives the top cell's coordinates.
#
# klayout -b -r scripts/metal_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB -rd threads=N

source($input, $topcell)
report("Metal spacing under 18 nm", $report)
deep
threads(($threads || "4").to_i)

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, layer|
  input(layer, 0).space(18.nm, euclidian).flatten.output("#{name}.S.1", "#{name}: two edges closer than 18 nm")
end
