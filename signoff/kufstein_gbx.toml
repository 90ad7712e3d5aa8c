include = "signoff/kufstein_gbx.limits.toml"
design = "design.json"

# deskew buffer macro, simulated with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
