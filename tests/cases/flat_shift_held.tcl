# Release 1.1's shift constraints held scan_en at 1 by case analysis, so the
# timer passed no clock through the clock gates and the registers behind them
# had no clock arrival.
set_case_analysis 1 [get_ports scan_en]
