# ------------------------------------------------------------------------------
# ldpc_codec.toml : sign-off set-up of the LDPC codec block
# ------------------------------------------------------------------------------

include  = ["signoff/ldpc_codec.limits.toml", "signoff/ldpc_codec.setup.toml"]
design   = "design.json"
patience = 3

[vars]
results = "build/flow/results/asap7/ldpc_codec/base"

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"
