# report: slow
# expect: unparsed line: setup flops worst
$a\
setup flops worst 1724.5
