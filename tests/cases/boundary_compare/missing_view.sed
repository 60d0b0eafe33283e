# file: views/after/colobus_me_TT.lib
# expect: no view at corner TT
# parts: views
# remove
