# ============================================================================
# bench_insert_wait.sed : the insert read's wait counter cleared while it waits
# ============================================================================

# Applied to a copy of rtl/exm_core_insert.sv. The counter then runs outside
# READ and is cleared in READ while the read is not granted, so an insert
# that enters READ after 8 cycles elsewhere has priority 3 at once, and one
# that loses its first READ cycle never reaches it.
s/^\(      if (\)\(state != READ || read_grant\))$/\1!(\2))/
