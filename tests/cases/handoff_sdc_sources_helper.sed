# The helper line that the generator removes, put back where the project constraints have it
/^# CHANNELIZER AND EQUALIZER PORTS$/a\
source /opt/signoff/sdc.tcl
