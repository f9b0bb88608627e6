# Stand-in for the sign-off rtl check while its rows stand in signoff/pending
# (make rtl_synth). It runs the same check on the synthesized netlist alone;
# the sign-off run's equiv check proves the final netlist equal to that one.
# Only the rtl check is run from this file, and the settings below are those
# of signoff/foraker_fec.toml that the check reads.

include = "signoff/foraker_fec.limits.toml"
name    = "foraker_fec_synth"
design  = "design.json"

[vars]
layout = "build/checks/rtl_synth/synth"

[files]
synth = "build/synth/foraker_fec.v"
odb   = "$layout.odb"

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0, "*clock_gate_*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out to zero; the test enables of the clock gates that synthesis infers are joined to test_mode at placement, and are held inactive here as in functional mode"

[[retimed]]
registers = ["encoder.ingress.last_word[0]"]
reason    = "bit 0 of the last word index 2L - 1 is always 1 once written, and the register has no reset, so synthesis ties it to 1 and no netlist register partners it"
