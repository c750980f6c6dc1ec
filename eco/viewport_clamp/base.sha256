# Release 1.1 run, make signoff SIGNOFF_FLAGS=--release on a clean clone of commit a49b00e
# The record run gave the same two files byte for byte
b5a526c50dea65b04b6201d1d0d3e2beb35e3e0961b0549eff370e8733d6dd8f  final/par.def
6254d6a6df00b32ade0ae4b8443201d41465579e5c5db9208ade1d5ef74e6680  final/par.v
