# ============================================================================
# late.mk : switch settings of the stages from the clock tree on
# ============================================================================
# Read by flow/flow.mk, and an input of the clock tree stage's hash.
#
# Hold repair at the tree stage put 4,316 BUFx2 on the switch (run r32),
# 743 of them on the 272 local_in_flit inputs, four in a row on most, and
# 2,300 on scan shift paths. The local_in chains stand with the rx_flit
# registers in the 35 x 12 um over the local_in pins, where 2,500 of the
# 3,451 routing markers of round 5 lay. On run r32's tree database, hold
# repair with the kit's delay cells free put one HB4xp67 (45 ps at FF) in
# place of three BUFx2 on those inputs. The delay cells are freed here.
HOLD_DELAY_CELLS = 1
