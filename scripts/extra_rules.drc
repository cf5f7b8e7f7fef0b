# Kit's extra DRC rules in tiles

# The extra rules' deck knows deep and flat runs, and its flat run turns
# tiling off. Here its flat run sets tiles of 500 um with 30 um borders
# instead, as the kit's main deck sets its tiled mode, so that the rules run
# on the threads given with -rd threads.
define_singleton_method(:flat) do
  tiles(500.um)
  tile_borders(30.um)
end

deck = File.join(ENV["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                 "sg13g2_maximal.drc")
raise "extra rules: #{deck} is missing" unless File.exist?(deck)
instance_eval(File.read(deck), deck)
