s/timing_type : hold_rising;/timing_type : hold_falling;/
