# POWER REPORT
POWER_WORKLOAD = $(PROJECT)/tools/power_workload.sh
