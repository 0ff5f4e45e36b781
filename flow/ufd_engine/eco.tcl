repair_timing -setup -setup_margin $setup_margin -repair_tns 100
