# report: fast
# expect: sinks take scan_en inverted
s/, inverted 0$/, inverted 2/
