# registers whose next state the change alters, as regular expressions of their names
u_sensor_interface\.code_channel\[[0-3]\]\$_DFFE_PP_
u_config_decoder\.response_value\[[01]\]\[(12|13|14|15|44|45|46|47)\]\$_DFFE_PP_
