# Wire estimates

# Take the platform's layer values
source $platform_dir/setRC.tcl

# Estimate unrouted signal wires at 60 ohm/um and 0.205 fF/um
# With the platform's 32 ohm/um and 0.173 fF/um, the 300 worst paths of run route_10 had 226 ps less slack
# on average after extraction than on the placement estimate, and 10 ps less with these values.
set_wire_rc -signal -resistance 0.060 -capacitance 0.205
