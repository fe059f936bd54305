# Top before the final report

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the drop analysis (PSM-0021).
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
