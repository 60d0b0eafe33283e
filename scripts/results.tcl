set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc pass {text} {
    puts "ok   $text"
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        miss $text
    }
}

proc finish {} {
    global misses
    if {$misses} {
        puts "$misses misses"
        exit 1
    }
    puts "no misses"
}
