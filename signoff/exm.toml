# exm: Villena-EXM top level

include = "signoff/exm.limits.toml"
design  = "designs/exm.json"

# Kit macros: way arrays in the banks, result arrays at the top
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"
