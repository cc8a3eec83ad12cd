# The worst setup (max) or hold (min) slack through a port, or none. Paths that run
# from one port straight to another are left out. In scan shift the reset pins reach
# the AXI4-Lite ready outputs through the synchronizer bypass, and the reset bound
# there ignores the clock arrival that a resolved output delay holds.
proc port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 20 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set far endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 20]
        set far startpoint
    }
    set worst none
    foreach path $paths {
        if {[[get_property $path $far] is_top_level_port]} continue
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "none" ? "none" : [format %.4f $worst]}
}
