# settings of the clock tree, routing and finishing stages; the floorplan and
# placement stages do not read them, so a change here redoes only the later stages

# clock tree: own hooks around the stock tree builder
# register-file clock pins leave the net before the tree and join the register tree after it
export PRE_CTS_TCL = $(MFP_FLOW)/cts_pre.tcl
# the constraints are read again after the tree, so port budgets count from the built tree,
# and timing is repaired at both corners there instead of in the stock step
export POST_CTS_TCL = $(MFP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# a register-file clock buffer may get one of these smaller buffers in front of it, the one whose
# delay brings its pin nearest the registers' mean arrival
export MFP_SRAM_CLOCK_STAGES = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R
# the flow unsets SDC_FILE by then, so the hook reads the constraints under this name
export MFP_SDC = $(MFP_ROOT)/constraints/mfp.sdc

# repair: hold is judged at FF with minimum RC in sign-off, which the flow's estimate
# does not reproduce exactly, so hold is repaired with 20 ps to spare (ps, the kit's unit).
# The speed grade takes 30 ps: its routed layout read 3.3 ps at FF on an input path to a
# register behind the stream's clock gate, under the 5 ps that its leakage ECO needs
export HOLD_SLACK_MARGIN = $(if $(filter mfp_fast,$(GRADE)),30,20)

# finishing: filler and decap cells close the rows; the platform has no metal fill rules,
# so USE_FILL stays off, and the register files have no layout of their own in the kit
export GDS_ALLOW_EMPTY = fake.*
# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(MFP_FLOW)/final_pre.tcl
