# Netlist of a database for the scan shift check

# Write the stitched database's netlist
read_db $::env(DATABASE)
file mkdir [file dirname $::env(OUTPUT)]
write_verilog $::env(OUTPUT)
puts "write_netlist: $::env(DATABASE) written to $::env(OUTPUT)"
