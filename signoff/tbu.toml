# ============================================================================
# tbu.toml: sign-off of the tbu block at 850 MHz
# ============================================================================

include = ["signoff/tbu.limits.toml", "signoff/tbu_sources.toml"]

# The patched copy of the sources and bench, with ECO 1 and ECO 2 (make
# eco-sources)
design  = "build/eco2/design.json"

[files]
synth = "build/synth/tbu.v"
def   = "build/flow/final/tbu.def"
gds   = "build/flow/final/tbu.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tbu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tbu.sdc"]

# ---- Macros -------------------------------------------------------------------

# The kit's register-file models have other ports, so every macro uses the
# project's own behavioural model
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ---- Structure ----------------------------------------------------------------

# The leaf fetch is always one 16-byte beat of a normal, write-back,
# allocating, privileged read (interface specification, port table)
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "fixed attributes of the single-beat leaf fetch: length 0, size 16 bytes, INCR, normal write-back read and write allocate, privileged"

# Bits 121 to 103 belong to no field of any descriptor port packet, and
# must be zero (interface specification, section 3)
[[allow]]
what   = "unread_input"
names  = ["desc_data[103]", "desc_data[104]", "desc_data[105]",
          "desc_data[106]", "desc_data[107]", "desc_data[108]",
          "desc_data[109]", "desc_data[110]", "desc_data[111]",
          "desc_data[112]", "desc_data[113]", "desc_data[114]",
          "desc_data[115]", "desc_data[116]", "desc_data[117]",
          "desc_data[118]", "desc_data[119]", "desc_data[120]",
          "desc_data[121]"]
reason = "no packet type has a field in bits 121 to 103 of the descriptor port"

# A leaf descriptor uses bits 2 to 0 and 39 to 12 of its 64-bit half; the
# others are ignored (interface specification, section 5.1). The read is
# one beat, so the last-beat flag is always 1.
[[allow]]
what   = "unread_input"
names  = ["axi_rlast",
          "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]",
          "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]",
          "axi_rdata[11]", "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]",
          "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]",
          "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]",
          "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]",
          "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]",
          "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]",
          "axi_rdata[63]", "axi_rdata[67]", "axi_rdata[68]", "axi_rdata[69]",
          "axi_rdata[70]", "axi_rdata[71]", "axi_rdata[72]", "axi_rdata[73]",
          "axi_rdata[74]", "axi_rdata[75]", "axi_rdata[104]",
          "axi_rdata[105]", "axi_rdata[106]", "axi_rdata[107]",
          "axi_rdata[108]", "axi_rdata[109]", "axi_rdata[110]",
          "axi_rdata[111]", "axi_rdata[112]", "axi_rdata[113]",
          "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]",
          "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]",
          "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]",
          "axi_rdata[123]", "axi_rdata[124]", "axi_rdata[125]",
          "axi_rdata[126]", "axi_rdata[127]"]
reason = "the leaf descriptor's ignored bits in each half of the read data, and the last-beat flag of a single-beat read"

# ---- Scan ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# ---- Hand-off views -----------------------------------------------------------

# The pin files under doc/ are copies of those that make views writes from
# the final layout (make pin-files). They hold every pin's edge, layer and
# place, so they also keep the block in the slot of its earlier releases.
[[rebuilt]]
committed = "doc/tbu_pins_*.csv"
built     = "build/views/tbu/tbu_pins_*.csv"
