source constraints/clocks.sdc

# memory test runs the functional logic, with test and scan enable off
set_case_analysis 0 [get_ports {test_mode scan_en}]

set sample_budget 3.3
set noise_budget 3.7
set output_budget 4.2
set ring_budget 18.0
set test_budget 20.0
source constraints/ports.sdc
source constraints/asynchronous.sdc
source constraints/crossings.sdc
