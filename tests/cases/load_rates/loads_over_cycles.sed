/u_search\.u_rate_record /s/loads [0-9]*$/loads 999999/
