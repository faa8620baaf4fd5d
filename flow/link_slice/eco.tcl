# ROUNDS
# One round under the functional constraints. Hold is repaired with the SRAM
# margin everywhere, because the repair takes one margin for all endpoints.
array set eco_hold_margin {func route,sram_hold}
set eco_margin_report report_stage_margins
