# The layout tool has the SDC command reset_path under another name.
if {[info commands reset_path] eq ""} {
    proc reset_path {args} {
        unset_path_exceptions {*}$args
    }
}
