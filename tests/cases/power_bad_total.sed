# A copy of the sign-off report whose power_mw is not what its power table and macro_mw add up to
/^ *"power_mw": [0-9]/s/"power_mw": [0-9][0-9.e+-]*/"power_mw": 999.0/
