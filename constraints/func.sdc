set sdc_mode func
source constraints/cqi_engine.sdc
