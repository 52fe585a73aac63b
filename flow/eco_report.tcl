proc report_corners {mode file} {
    set out [open $file w]
    foreach {corner check} {slow max fast max slow min fast min} {
        puts $out [format "%-5s %-4s %-3s %8.1f ps" $mode $corner $check [worst_slack -$check -corner $corner]]
    }
    close $out
}
