# The kit's wide-line spacing rules, written on edges.
#
# The kit's rules M1.e, M1.f, Mn.e and Mn.f (Metal2 to Metal5) and TM2.bR ask for more space
# beside a wide line than the layer's minimum, where the two run side by side for more than a
# given length: on Metal5, 0.24 um beside a line wider than 0.39 um over a run of more than 1.0
# um. The kit's deck writes each as a separation between the layer and the layer's wide part. With
# the KLayout here, that form marks a narrow line beside a wide one but no pair of two wide
# shapes, such as a strap beside a wide via landing or two ring bars, so the sign-off's DRC, which
# runs the kit's deck, does not show those. This deck writes them on edges: the edges of the drawn
# layer that lie on the outline of its wide part (the layer opened by half the width) against each
# other, and against the layer's other edges, with the rule's space and a projected run of more
# than the rule's run. A pair of edges is one marker, whichever of the two is the wide one.
#
# Values are read from the kit's rule file at run time. The sign-off runs this deck among its
# own decks (items own/wide_spacing/RULE); scripts/wide_spacing.py runs it on any GDS, such as
# the floorplan's grid in CI. Variables: input, top_cell, report.

require 'json'

source($input, $top_cell)
report("wide-line spacing rules of the kit", $report)
deep

rule_file = File.join(ENV['PDK_ROOT'] || '/opt/pdk',
                      'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')
raise "wide_spacing: no rule file at #{rule_file}" unless File.exist?(rule_file)
values = JSON.parse(File.read(rule_file))['drc_rules']
raise "wide_spacing: the rule file has no drc_rules table" unless values

rules = [
  ['M1.e', 'Metal1', 8, 'M1_e'], ['M1.f', 'Metal1', 8, 'M1_f'],
  ['M2.e', 'Metal2', 10, 'Mn_e'], ['M2.f', 'Metal2', 10, 'Mn_f'],
  ['M3.e', 'Metal3', 30, 'Mn_e'], ['M3.f', 'Metal3', 30, 'Mn_f'],
  ['M4.e', 'Metal4', 50, 'Mn_e'], ['M4.f', 'Metal4', 50, 'Mn_f'],
  ['M5.e', 'Metal5', 67, 'Mn_e'], ['M5.f', 'Metal5', 67, 'Mn_f'],
  ['TM2.bR', 'TopMetal2', 134, 'TM2_bR'],
]

layers = {}
rules.each do |name, layer_name, number, key|
  [key, key + '_w', key + '_cr'].each do |k|
    raise "wide_spacing: the rule file has no #{k}" unless values.key?(k)
  end
  space = values[key].to_f
  width = values[key + '_w'].to_f
  run = values[key + '_cr'].to_f
  layers[layer_name] ||= input(number, 0).merged
  metal = layers[layer_name]
  raise "wide_spacing: no #{layer_name} shapes in #{$input}" if metal.is_empty?
  wide = metal.sized(-(width / 2).um).sized((width / 2).um)
  edges = metal.edges
  wide_edges = edges & wide.edges
  other_edges = edges - wide_edges
  limits = projection_limits((run + 0.001).um, nil)
  markers = wide_edges.space(space.um, limits) + wide_edges.separation(other_edges, space.um, limits)
  markers.output(name, "Min. space beside a line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
end
