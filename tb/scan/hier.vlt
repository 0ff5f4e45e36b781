`verilator_config
hier_block -module "ufd_engine"
