set sdc_mode shift
source constraints/cqi_engine.sdc
