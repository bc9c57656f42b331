# OUTLINE
# The outline is fixed at the size that 46% starting utilization at 1:1.4
# gave on the netlist frozen with the RTL (80,154 cells): a core of
# 253.692 x 355.050 um (4,698 sites by 1,315 rows) and a die of
# 259.092 x 362.610 um. The die margins are 50 sites and 14 rows.
set target_utilization 0.46
set aspect_ratio 1.4
set core_width 253.692
set core_height 355.050
set margin_sites 50
set margin_rows 14

# BANDS AND CHANNELS
# The channels take the width left between the bands, from 24 to 28 um. Any
# surplus widens the west band, whose vertical tracks carry the 1,064
# received bits to every member.
set west_band 35.0
set east_band 15.0
set channel_min 24.0
set channel_max 28.0

# MEMBER COLUMNS, WEST TO EAST
# The further a member's transmit slice lies from the middle of the die, the
# further east its column goes. Members 0, 1, 6 and 7, whose slices lie level
# with the 256x256 RAMs, take the pair next to the east band. Members 2 to 5,
# whose slices lie level with the 256x34 RAMs and the centre band, take the
# west pair, where their longer run east can use the open centre band.
set north_members {3 2 1 0}
set south_members {4 5 6 7}
set north_orient {MY R0 MY R0}
set south_orient {R180 MX R180 MX}

# KEEP-OUTS
# The channels and 10 um of centre band beyond their mouths are held to 40%
# density. The RAM-side registers of both members fill about 15%, and the rest
# stays free for the wiring that enters and leaves the channel.
set halo 2.0
set channel_density 40
set mouth_depth 10.0
set corner 4.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
