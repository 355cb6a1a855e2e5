# Bad case for check_lanes.sh: the top without its size check
/g_lanes_unsupported/,/^  end$/d
