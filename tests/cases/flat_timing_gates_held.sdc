# the functional constraints with the test enable of every clock gate held at 1, under which sta
# passes no rising edge through the gates and their registers go untimed
source constraints/pavonite_rce/func.sdc
set_case_analysis 1 [get_ports test_mode]
