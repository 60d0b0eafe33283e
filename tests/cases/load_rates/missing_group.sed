/u_window_ref0_bank0\.u_rate_capture /d
