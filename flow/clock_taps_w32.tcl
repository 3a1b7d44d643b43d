# SRAM clock taps of the derivative with 32 walk entries

# Lead of each SRAM clock pin ahead of the mean clock arrival at its partner flops, in ps at SS. The
# request records feed the walk table's retry compare and lead by more than their internal latency.
# The queue store leads by 80: at 55 its write data pins, fed from delay cells that find rows only
# below the macro tiers, stayed up to 10 ps short of hold at FF through four rounds of the ECO stage.
# FF follows from SS: tree delays shrink there and the 40 ps of internal latency does not.
set ::macro_tap_corners {slow}
set ::macro_tap_leads {
  u_complete/u_record_high.u_macro   70
  u_complete/u_record_low.u_macro    70
  u_complete/u_link.u_macro          55
  u_cpl_queue/u_store_*.u_macro      55
  u_queue_store/*                    80
  u_fence/u_store_*.u_macro          55
  u_group_tracker/u_table_*.u_macro  45
}
