# file: views/after/colobus_me_FF.lib
# expect: unexpected '@@@'
# parts: views
/^library/a\
@@@
