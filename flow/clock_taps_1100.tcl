# SRAM clock taps of the 1,100 MHz grade

# Lead of each SRAM clock pin ahead of the mean clock arrival at its partner flops, in ps at SS. A
# macro whose read data binds and whose inputs have setup to spare leads by more, which also takes
# hold at FF off its short input paths. The open-group table has neither side to spare and keeps
# about the released lead. FF is not aimed at: tree delays shrink there and the 40 ps of internal
# latency does not, so the lead at FF follows from the lead at SS.
set ::macro_tap_corners {slow}
set ::macro_tap_leads {
  u_complete/u_record_high.u_macro   70
  u_complete/u_record_low.u_macro    70
  u_complete/u_link.u_macro          55
  u_cpl_queue/u_store_*.u_macro      65
  u_queue_store/*                    65
  u_fence/u_store_*.u_macro          60
  u_group_tracker/u_table_*.u_macro  50
}
