[tasks]
prove
cover
fault prove

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 24
# The reader reaches row 4 after 16 steps, so the base case of the fault
# run must look deeper than the proof needs.
fault: depth 24
multiclock on
timeout 240

[engines]
smtbmc yices

[script]
read_slang smu_pkg.sv smu_host_rx.sv host_rows.sv --top smu_host_rows_formal
prep -top smu_host_rows_formal

[files]
smu_pkg.sv ../rtl/smu_pkg.sv
host_rows.sv
~fault: smu_host_rx.sv ../build/formal/host_rows/rtl/smu_host_rx.sv
fault: smu_host_rx.sv ../build/formal/host_rows/rtl_fault/smu_host_rx.sv
