# expect: the changed RTL loads in other cycles
/u_search\.u_rate_record /s/loads 60$/loads 61/
