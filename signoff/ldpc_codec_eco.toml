# ------------------------------------------------------------------------------
# ldpc_codec_eco.toml : sign-off set-up of the first-beat ECO
# ------------------------------------------------------------------------------

include  = ["signoff/ldpc_codec.limits.toml", "signoff/ldpc_codec.setup.toml"]
name     = "ldpc_codec-eco"
design   = "build/eco/first_beat/src/design.json"
patience = 3

[vars]
frozen  = "build/flow/results/asap7/ldpc_codec/base"
results = "build/flow/results/asap7/ldpc_codec/eco_first_beat"

[files]
synth = "build/eco/first_beat/synth/ldpc_codec.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "$frozen/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
          "_123557_", "_138397_", "_138398_", "_138399_", "_138400_", "_153392_",
          "_153393_", "_154347_", "_154359_", "_164848_", "_164948_", "_164949_",
          "_164950_", "_164951_", "_164952_", "_164953_", "_164954_"]
reason = "the decoder's load count holds at 127 (eco/first_beat.patch): the next-state logic of its seven registers is replaced, and the 17 cells of the old logic that then drive nothing are removed"
