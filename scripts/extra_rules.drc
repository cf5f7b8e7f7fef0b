# Kit's extra DRC rules in tiles

# The extra rules' deck runs deep or flat. Flat with tiles of 500 um and
# 30 um borders, as the kit's main deck sets its tiled mode, lets the rules
# run on the threads given with -rd threads.
tiles(500.um)
tile_borders(30.um)

deck = File.join(ENV["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                 "sg13g2_maximal.drc")
raise "extra rules: #{deck} is missing" unless File.exist?(deck)
instance_eval(File.read(deck), deck)
