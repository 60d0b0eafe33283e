# file: views/after/colobus_me_SS.lib views/after/colobus_me_TT.lib views/after/colobus_me_FF.lib
# expect: colobus_me_SS.lib: port group rq_* has no ports
# parts: views
s/"rq_/"xq_/g
s/bus_type : rq_/bus_type : xq_/
