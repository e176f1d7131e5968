yosys -import

read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_slang rtl/lane/qrd_rotgen.v rtl/lane/qrd_rotgen_booth.v rtl/lane/qrd_rotgen_csa.v rtl/lane/qrd_seed_ram.v --top qrd_rotgen

# assertions are for simulation only
chformal -remove

synth -top qrd_rotgen -flatten
stat
