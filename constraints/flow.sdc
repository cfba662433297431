set sdc_mode flow
source constraints/cqi_engine.sdc
