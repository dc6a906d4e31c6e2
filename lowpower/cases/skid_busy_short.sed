s/assign busy = reserve || taken_delayed || occupancy != '0;/assign busy = reserve || taken_delayed;/
