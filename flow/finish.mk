# ------------------------------------------------------------------------------
# finish.mk : fill and final report settings of ldpc_codec
# ------------------------------------------------------------------------------

# Filler cells only, in every flavour: decap cells placed after routing can
# crowd the M1 wires, and each flavour's rows take only its own fillers.
export FILL_CELLS             = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Static drop is judged at sign-off, fed at the real supply points.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
